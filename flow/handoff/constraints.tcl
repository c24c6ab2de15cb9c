# -----------------------------------------------------------------------------
# constraints.tcl : propagated-clock SDC of one mode
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set mode $::env(HANDOFF_MODE)
read_corner_libraries slow_1p08V_125C
read_db $::env(HANDOFF_ODB)

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp [file join $::env(HANDOFF_OUT) tohp_$mode.sdc]

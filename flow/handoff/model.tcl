# -----------------------------------------------------------------------------
# model.tcl : Liberty timing model of one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

set corner $::env(HANDOFF_CORNER)
set out    $::env(HANDOFF_OUT)
read_corner_libraries $corner
read_db $::env(HANDOFF_ODB)
read_spef $out/tohp_$corner.spef

# write_timing_model counts the clock port's driving cell into every arc, so
# the board drivers of the SDC are dropped here and left to the reader.
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# A forwarded clock as a generated clock would relate its own arcs to the
# output port, which Liberty readers drop, so the model times it from the
# source clock instead.
delete_generated_clock [get_clocks {drop_clk tx_clk}]

# The model would carry any source latency in its arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tohp_$corner -cell_name tohp $out/tohp_$corner.lib

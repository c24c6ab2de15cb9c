# -----------------------------------------------------------------------------
# pre_global_route.tcl : diodes at the SRAM inputs, then routing capacity
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] layers.tcl]

# -----------------------------------------------------------------------------
# pre_global_route.tcl : series buffers, SRAM input diodes, routing capacity
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] series_buffers.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] layers.tcl]

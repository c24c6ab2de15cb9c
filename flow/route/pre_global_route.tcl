# -----------------------------------------------------------------------------
# pre_global_route.tcl : series buffers, SRAM input diodes, routing capacity
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] series_buffers.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
source [file join [file dirname [info script]] layers.tcl]

# The diodes join nets whose placement parasitics the series check estimated.
# Without a new estimate here, the repair after global routing stops with
# EST-0104 (inconsistent parasitics state) when no buffer was removed.
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# global_place.tcl : scan stitching and spare groups after global placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] spares.tcl]

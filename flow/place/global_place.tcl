# -----------------------------------------------------------------------------
# global_place.tcl : scan stitching, shared ties and spare groups after
# global placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] spares.tcl]

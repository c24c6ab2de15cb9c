# -----------------------------------------------------------------------------
# global_place.tcl : scan stitching and spare groups after global placement
# -----------------------------------------------------------------------------

# The place guides steer global placement only. Their regions go here, so that
# legalisation and the cells that repair and the tree add are not bound by them.
foreach group [[ord::get_db_block] getGroups] {
    if {[string match guide_* [$group getName]]} {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
}

source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] spares.tcl]

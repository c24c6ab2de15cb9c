# -----------------------------------------------------------------------------
# keep.tcl : protect the scan output taps from buffer removal
# -----------------------------------------------------------------------------

# The taps are plain buffers with a tied input until the chains are stitched,
# so remove_buffers would take them out. global_connect skips do-not-touch
# cells, so their supplies are joined here. Joining every cell this early
# makes scan_replace crash.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    if {[$block findNet $name] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
}

set taps 0
foreach inst [$block getInsts] {
    if {[string match *u_scan_out* [$inst getName]]} {
        [$inst findITerm VDD] connect [$block findNet VDD]
        [$inst findITerm VSS] connect [$block findNet VSS]
        $inst setDoNotTouch 1
        incr taps
    }
}
if {$taps != 8} {
    error "found $taps scan output taps, expected 8"
}

# -----------------------------------------------------------------------------
# ties.tcl : tie cells shared by up to eight nearby pins
# -----------------------------------------------------------------------------

# The floorplan's tie repair gives every tied pin a tie cell of its own: 832
# of them, 6,038 um2, in route-11, most on the reset pins of the flops that
# have no reset (every flop of the kit has one). After global placement the
# pins of each level are cut into groups of at most 8, the library's fanout
# limit, within 100 um, and each group shares one tie cell at its centre.
set ::tie_group_fanout 8
set ::tie_group_span   100.0

proc tie_span {points} {
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc tie_groups {points} {
    if {[llength $points] <= $::tie_group_fanout && [tie_span $points] <= $::tie_group_span} {
        return [list $points]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tie_groups [lrange $sorted 0 [expr {$half - 1}]]] [tie_groups [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
foreach {master_name pin_name} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set master [[ord::get_db] findMaster $master_name]
    set ties {}
    set points {}
    foreach inst [$block getInsts] {
        # the spare groups' own ties are held
        if {[$inst getMaster] ne $master || [$inst isDoNotTouch]} {
            continue
        }
        lappend ties $inst
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL"} {
            continue
        }
        # Pins by their own position: an SRAM's origin lies up to 700 um from
        # its pins (route-12 grouped tied SRAM inputs by the origin, so their
        # tie nets ran along the SRAM edges and 971 of them got diodes).
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend points [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm]
            }
        }
    }
    if {![llength $points]} {
        continue
    }
    foreach tie $ties {
        set net [[$tie findITerm $pin_name] getNet]
        odb::dbInst_destroy $tie
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
            }
            odb::dbNet_destroy $net
        }
    }
    set index 0
    foreach group [tie_groups $points] {
        set name tie_shared_${master_name}_[incr index]
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $pin_name] connect $net
        set x [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
        foreach point $group {
            [lindex $point 2] connect $net
        }
        $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $tie setPlacementStatus PLACED
    }
    puts "ties: [llength $ties] $master_name cells for [llength $points] pins became $index"
}
global_connect

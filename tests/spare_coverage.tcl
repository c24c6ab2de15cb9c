# -----------------------------------------------------------------------------
# spare_coverage.tcl : spare groups against reach, area and ties
# -----------------------------------------------------------------------------

# The share is spare area over the area of all other standard cells, fill
# and decap excluded.
set reach      200.0
set share_low  1.2
set share_high 1.8
set tie_fanout 8

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set failures {}

# -----------------------------------------------------------------------------
# Cells and groups
# -----------------------------------------------------------------------------

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set cells      {}
set cell_area  0.0
set spares     {}
set spare_area 0.0
set groups     [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
        lappend spares $inst
        set spare_area [expr {$spare_area + [area_of $inst]}]
        dict lappend groups $group [centre_of $inst]
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
              && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [area_of $inst]}]
    }
}

set group_centres {}
dict for {group centres} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach centre $centres {
        set sum_x [expr {$sum_x + [lindex $centre 0]}]
        set sum_y [expr {$sum_y + [lindex $centre 1]}]
    }
    lappend group_centres [list [expr {$sum_x / [llength $centres]}] [expr {$sum_y / [llength $centres]}]]
}

puts [format "spares: %d groups, %d cells, %.0f um2 against %d standard cells of %.0f um2" \
    [dict size $groups] [llength $spares] $spare_area [llength $cells] $cell_area]
if {![dict size $groups]} {
    puts "SPARES FAIL no spare groups (instances named spare_<group>_*) in $::env(CHECK_ODB)"
    exit 1
}

# -----------------------------------------------------------------------------
# Reach
# -----------------------------------------------------------------------------

set farthest      0.0
set farthest_cell ""
set beyond        0
foreach inst $cells {
    lassign [centre_of $inst] x y
    set nearest Inf
    foreach centre $group_centres {
        set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    if {$nearest > $farthest} {
        set farthest      $nearest
        set farthest_cell [$inst getName]
    }
    if {$nearest > $reach} {
        incr beyond
    }
}
puts [format "spares: farthest cell %.1f um from a group centre (%s), %d cells beyond %.0f um" \
    $farthest $farthest_cell $beyond $reach]
if {$beyond} {
    lappend failures [format "%d cells beyond %.0f um of a group, worst %.1f um" $beyond $reach $farthest]
}

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : Inf}]
puts [format "spares: %.2f%% of the other cells' area, near 1.5%% wanted (%.1f to %.1f%%)" $share $share_low $share_high]
if {$share < $share_low || $share > $share_high} {
    lappend failures [format "spare area %.2f%% of the other cells' area, outside %.1f to %.1f%%" $share $share_low $share_high]
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

# Each group holds one scan flop, free of do-not-touch because the tree
# builder stops at a held flop.
set flops [dict create]
set held  {}
foreach inst $spares {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        regexp {^spare_([^_]+)_} [$inst getName] -> group
        dict incr flops $group
        if {[$inst isDoNotTouch]} {
            lappend held [$inst getName]
        }
    }
}
set odd {}
foreach group [dict keys $groups] {
    set count [expr {[dict exists $flops $group] ? [dict get $flops $group] : 0}]
    if {$count != 1} {
        lappend odd "$group ($count)"
    }
}
puts "spares: [tcl::mathop::+ 0 {*}[dict values $flops]] spare flops, [llength $odd] groups without exactly one,\
    [llength $held] do-not-touch"
if {[llength $odd]} {
    lappend failures "[llength $odd] groups without exactly one scan flop, first [lindex $odd 0]"
}
if {[llength $held]} {
    lappend failures "[llength $held] spare flops do-not-touch, first [lindex $held 0]"
}

# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------

proc is_tie {inst} {
    return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# Spares that a metal-only revision put to use (SPARE_EDITS names its edit
# lists) are logic now, and their inputs are not tied.
set used {}
if {[info exists ::env(SPARE_EDITS)]} {
    foreach path $::env(SPARE_EDITS) {
        set in [open $path]
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*connect\s+(spare_\S+)\s} $line -> name]} {
                lappend used $name
            }
        }
        close $in
    }
    puts "spares: [llength [lsort -unique $used]] spare cells used by the revision's edits"
}

set inputs 0
set loose  {}
foreach inst $spares {
    if {[is_tie $inst] || [$inst getName] in $used} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
            continue
        }
        incr inputs
        set net  [$iterm getNet]
        set tied 0
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [is_tie [$other getInst]]} {
                    set tied 1
                }
            }
        }
        if {!$tied} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set ties      0
set most      0
set overloads {}
foreach inst [$block getInsts] {
    if {![is_tie $inst]} {
        continue
    }
    incr ties
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
        }
    }
    set most [expr {max($most, $loads)}]
    if {$loads > $tie_fanout} {
        lappend overloads [$inst getName]
    }
}

puts "spares: $inputs spare inputs, [llength $loose] not on a tie cell net"
puts "spares: $ties tie cells, at most $most loads each"
if {[llength $loose]} {
    lappend failures "[llength $loose] spare inputs not tied, first [lindex $loose 0]"
}
if {[llength $overloads]} {
    lappend failures "[llength $overloads] tie cells drive more than $tie_fanout pins, first [lindex $overloads 0]"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "SPARES FAIL [join $failures {; }]"
    exit 1
}
puts [format "SPARES PASS %d groups, %.2f%% of the other cells' area, farthest cell %.1f um" [dict size $groups] $share $farthest]

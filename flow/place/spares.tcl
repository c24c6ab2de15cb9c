# -----------------------------------------------------------------------------
# spares.tcl : tied spare groups on a grid over the core
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Every cell must lie within 200 um of a group. Groups are planned for 190 um,
# which leaves room for legalisation and for the cells that repair moves.
set plan_reach  190.0

# Each group is one scan flop and fourteen gates, 235.9 um2 with their five
# tie cells. Forty-nine groups then take 1.52% of the other cells at 770,000
# um2 of cells in all.
set spare_flop sg13g2_sdfrbpq_1

# master            inputs tied
set spare_cells {
    sg13g2_inv_1        low
    sg13g2_nand2_1      high
    sg13g2_nor2_1       low
    sg13g2_a21oi_1      low
    sg13g2_o21ai_1      low
    sg13g2_buf_4        low
    sg13g2_mux2_1       low
    sg13g2_xor2_1       low
    sg13g2_inv_4        low
    sg13g2_nand3_1      high
    sg13g2_a22oi_1      low
    sg13g2_nand2_1      high
    sg13g2_nor2_1       low
    sg13g2_inv_1        low
}

# level  tie master     pin
set tie_cells {
    low    sg13g2_tielo   L_LO
    high   sg13g2_tiehi   L_HI
}
set tie_fanout 8

# -----------------------------------------------------------------------------
# Placed standard cells
# -----------------------------------------------------------------------------

set cell_area 0.0
set centres   {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spares: the database already holds spare cells ([$inst getName])"
    }
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]
        || ![$inst isPlaced]} {
        continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set box [$inst getBBox]
    lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                          [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {![llength $centres]} {
    error "spares: no placed standard cells"
}

# -----------------------------------------------------------------------------
# Free rows
# -----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Rows stop short of every macro and its keep-out, so a place is free where
# the group's rows run without a break.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
    set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
    set index [expr {round(([ord::dbu_to_microns [$box yMin]] - $core_bottom) / $row_height)}]
    dict lappend rows $index [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [$row getOrient]]
}

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name in the libraries"
    }
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc input_pins {name} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc tie_count {group_cells level fanout} {
    set pins 0
    foreach {master tied} $group_cells {
        if {$tied eq $level} {
            incr pins [llength [input_pins $master]]
        }
    }
    return [expr {($pins + $fanout - 1) / $fanout}]
}

# -----------------------------------------------------------------------------
# Group places
# -----------------------------------------------------------------------------

# nearest place to x y where a cluster of the given rows and width fits
proc free_place {rows row_height core_bottom cluster_rows cluster_width x y} {
    set best {}
    set best_distance Inf
    dict for {index segments} $rows {
        foreach segment $segments {
            lassign $segment left right
            if {$right - $left < $cluster_width} {
                continue
            }
            set centre_x [expr {min(max($x, $left + $cluster_width / 2), $right - $cluster_width / 2)}]
            set centre_y [expr {$core_bottom + ($index + $cluster_rows / 2.0) * $row_height}]
            set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
            if {$distance >= $best_distance} {
                continue
            }
            set fits 1
            for {set k 1} {$k < $cluster_rows && $fits} {incr k} {
                set fits 0
                if {[dict exists $rows [expr {$index + $k}]]} {
                    foreach other [dict get $rows [expr {$index + $k}]] {
                        lassign $other other_left other_right
                        if {$other_left <= $centre_x - $cluster_width / 2 && $other_right >= $centre_x + $cluster_width / 2} {
                            set fits 1
                        }
                    }
                }
            }
            if {$fits} {
                set best [list $centre_x $centre_y $index]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free place for a group near $x $y"
    }
    return $best
}

# cells farther than the reach from every place
proc uncovered {centres places reach} {
    set outside {}
    foreach centre $centres {
        lassign $centre x y
        set covered 0
        foreach place $places {
            if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend outside $centre
        }
    }
    return $outside
}

# Coverage is planned for every place where a cell can stand, not only for
# the cells of global placement: the tree, hold repair and the delay cells at
# the pads add cells later, near the core edges too. Points every 15 um along
# every eighth row, and the ends of each row segment, stand for the free rows.
set targets $centres
dict for {index segments} $rows {
    if {$index % 8 != 0 && $index != [expr {[dict size $rows] - 1}]} {
        continue
    }
    set y [expr {$core_bottom + ($index + 0.5) * $row_height}]
    foreach segment $segments {
        lassign $segment left right
        for {set x $left} {$x < $right} {set x [expr {$x + 15.0}]} {
            lappend targets [list $x $y]
        }
        lappend targets [list $right $y]
    }
}

# A cluster of four rows of 24 um holds about 90 um of cells. It is only a
# starting place, and detailed placement spreads it among the cells there.
set cluster_rows  4
set cluster_width 24.0

# A square grid whose half diagonal is the reach covers every point of its
# squares.
set grid_columns [expr {int(ceil($core_width / ($plan_reach * sqrt(2))))}]
set grid_rows    [expr {int(ceil($core_height / ($plan_reach * sqrt(2))))}]
set pitch_x      [expr {$core_width / $grid_columns}]
set pitch_y      [expr {$core_height / $grid_rows}]

set owned [dict create]
foreach centre $targets {
    lassign $centre x y
    set column [expr {min($grid_columns - 1, max(0, int(($x - $core_left) / $pitch_x)))}]
    set row    [expr {min($grid_rows - 1, max(0, int(($y - $core_bottom) / $pitch_y)))}]
    dict lappend owned "$column $row" $centre
}

set places  {}
set blocked {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
        set place [free_place $rows $row_height $core_bottom $cluster_rows $cluster_width $x $y]
        if {hypot([lindex $place 0] - $x, [lindex $place 1] - $y) < $row_height} {
            lappend places $place
        } else {
            lappend blocked [list $column $row $x $y]
        }
    }
}

# A grid point over a macro is dropped when its own cells are covered by
# the other groups, and moved to the nearest free place otherwise.
set moved   0
set dropped 0
foreach point $blocked {
    lassign $point column row x y
    set own [expr {[dict exists $owned "$column $row"] ? [dict get $owned "$column $row"] : {}}]
    if {[llength [uncovered $own $places $plan_reach]]} {
        lappend places [free_place $rows $row_height $core_bottom $cluster_rows $cluster_width $x $y]
        incr moved
    } else {
        incr dropped
    }
}

# extra groups for cells that the grid leaves out
set added 0
set outside [uncovered $targets $places $plan_reach]
while {[llength $outside]} {
    if {$added >= 30} {
        error "spares: [llength $outside] cells still farther than $plan_reach um from a group"
    }
    lassign [lindex $outside 0] x y
    lappend places [free_place $rows $row_height $core_bottom $cluster_rows $cluster_width $x $y]
    incr added
    set outside [uncovered $outside $places $plan_reach]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Cells are put in from the left of each cluster row. Supplies are joined
# before do-not-touch is set, because global_connect skips such cells.
set spares {}
set held {}
set held_nets {}
set group 0
foreach place $places {
    incr group
    set prefix [format spare_g%02d_ $group]
    lassign $place centre_x centre_y bottom_row

    set instances {}
    foreach {level tie_master tie_pin} $tie_cells {
        for {set i 0} {$i < [tie_count $spare_cells $level $tie_fanout]} {incr i} {
            set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}tie${level}_$i]
            set net [odb::dbNet_create $block ${prefix}${level}_$i]
            [$tie findITerm $tie_pin] connect $net
            lappend instances $tie
            lappend held $tie
            lappend held_nets $net
        }
        set load($level) 0
    }

    # The flop is held in reset with every input on a tie cell of its own.
    # It stays free of do-not-touch, because the tree builder stops at a
    # held flop (ODB-0370), and so do its tie cell and net.
    set tie  [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}tielow_flop]
    set net  [odb::dbNet_create $block ${prefix}low_flop]
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] \
        ${prefix}[string range $spare_flop [string length sg13g2_] end]_1]
    [$tie findITerm L_LO] connect $net
    foreach pin [input_pins $spare_flop] {
        [$flop findITerm $pin] connect $net
    }
    lappend instances $tie $flop

    set count [dict create]
    foreach {master_name level} $spare_cells {
        set short [string range $master_name [string length sg13g2_] end]
        dict incr count $short
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}${short}_[dict get $count $short]]
        foreach pin [input_pins $master_name] {
            set net [$block findNet ${prefix}${level}_[expr {$load($level) / $tie_fanout}]]
            [$inst findITerm $pin] connect $net
            incr load($level)
        }
        lappend instances $inst
        lappend held $inst
    }

    set cursor_x [expr {$centre_x - $cluster_width / 2}]
    set row_index $bottom_row
    foreach inst $instances {
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        if {$cursor_x + $width > $centre_x + $cluster_width / 2 && $row_index < $bottom_row + $cluster_rows - 1} {
            set cursor_x [expr {$centre_x - $cluster_width / 2}]
            incr row_index
        }
        set site_x [expr {$core_left + round(($cursor_x - $core_left) / $site_width) * $site_width}]
        $inst setLocation [ord::microns_to_dbu $site_x] [ord::microns_to_dbu [expr {$core_bottom + $row_index * $row_height}]]
        $inst setOrient [lindex [dict get $rows $row_index] 0 2]
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + $width}]
    }
    lappend spares {*}$instances
}

global_connect

foreach inst $held {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set spare_area 0.0
foreach inst $spares {
    set spare_area [expr {$spare_area + [master_area [[$inst getMaster] getName]]}]
}
puts [format "spares: grid %d x %d at %.1f x %.1f um, %d groups moved off macros, %d dropped, %d added" \
    $grid_columns $grid_rows $pitch_x $pitch_y $moved $dropped $added]
puts [format "spares: %d groups of %d cells with one %s each, %d cells, %.0f um2, %.2f%% of %.0f um2 placed cell area" \
    [llength $places] [expr {[llength $spares] / [llength $places]}] $spare_flop [llength $spares] $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]

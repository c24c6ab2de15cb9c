# -----------------------------------------------------------------------------
# guides.tcl : line-path regions for global placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# The global placer keeps every cell outside a group out of every region,
# whatever the region type, so a region holding only the registers would push
# their logic away from them. Each logic cell therefore joins the unit whose
# registers alone it feeds, and cells that feed several units stay free.

# unit         x from  x to   y from  y to
set guides {
    tx_framer    0.00  0.30      0   220
    tx_pointer   0.30  0.70      0   220
    rx_capture   0.70  1.00      0   220
    rx_framer    0.00  0.25    220   600
    rx_pointer   0.25  0.70    220   600
    tx_add       0.70  1.00    220   600
}

# -----------------------------------------------------------------------------
# Band above the overhead buffers
# -----------------------------------------------------------------------------

# x in fractions of the core width, y in um above the band's lower edge
set edge_keep_out 10.0

set core        [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_width  [expr {$core_right - $core_left}]

set macros {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend macros $inst
    }
}

set band_bottom 0.0
foreach macro $macros {
    if {[regexp {(^|\.)ohb_(rx|tx)\.} [$macro getName]]} {
        set top [ord::dbu_to_microns [[$macro getBBox] yMax]]
        set band_bottom [expr {max($band_bottom, $top + $edge_keep_out)}]
    }
}
if {$band_bottom == 0.0} {
    error "guides.tcl: no overhead buffer found"
}

# -----------------------------------------------------------------------------
# Unit of each register and logic cell
# -----------------------------------------------------------------------------

set ::guide_units {}
foreach {unit x0 x1 y0 y1} $guides {
    lappend ::guide_units $unit
}

proc register_unit {inst} {
    foreach unit $::guide_units {
        if {[string match "u_core.u_$unit.*" [$inst getName]]} {
            return $unit
        }
    }
    return other
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![$master isSequential] && ![$inst isFixed]}]
}

# Units reached through the logic cone ahead of the next registers, macros
# or pads, as a sorted list.
proc load_units {inst} {
    set id [$inst getId]
    if {[info exists ::guide_loads($id)]} {
        return $::guide_loads($id)
    }
    set ::guide_loads($id) {}
    set units {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            lappend units other
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set load [$sink getInst]
            if {[is_logic $load]} {
                lappend units {*}[load_units $load]
            } else {
                lappend units [register_unit $load]
            }
        }
    }
    set ::guide_loads($id) [lsort -unique $units]
    return $::guide_loads($id)
}

array unset ::guide_loads
foreach unit $::guide_units {
    set members($unit) {}
    set area($unit) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed]} {
        continue
    }
    if {[$master isSequential]} {
        set unit [register_unit $inst]
    } else {
        set units [load_units $inst]
        set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "other"}]
    }
    if {$unit ne "other"} {
        lappend members($unit) $inst
        set area($unit) [expr {$area($unit) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# -----------------------------------------------------------------------------
# Regions and groups
# -----------------------------------------------------------------------------

# A box that reaches under a macro stops at its keep-out.
foreach {unit x0 x1 y0 y1} $guides {
    set left   [expr {$core_left + $x0 * $core_width}]
    set right  [expr {$core_left + $x1 * $core_width}]
    set bottom [expr {$band_bottom + $y0}]
    set top    [expr {$band_bottom + $y1}]
    foreach macro $macros {
        set box [$macro getBBox]
        set macro_left   [ord::dbu_to_microns [$box xMin]]
        set macro_right  [ord::dbu_to_microns [$box xMax]]
        set macro_bottom [ord::dbu_to_microns [$box yMin]]
        if {$macro_left < $right && $macro_right > $left && $macro_bottom >= $bottom} {
            set top [expr {min($top, $macro_bottom - $edge_keep_out)}]
        }
    }

    set region [odb::dbRegion_create $block guide_$unit]
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
                              [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region guide_$unit]
    foreach inst $members($unit) {
        $group addInst $inst
    }

    set box_area [expr {($right - $left) * ($top - $bottom)}]
    puts [format "guides: %-10s %5d cells %8.0f um2 in (%.1f %.1f) (%.1f %.1f), %.0f%% of the box" \
              $unit [llength $members($unit)] $area($unit) $left $bottom $right $top \
              [expr {100.0 * $area($unit) / $box_area}]]
}

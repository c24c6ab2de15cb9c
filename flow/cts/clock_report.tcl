# -----------------------------------------------------------------------------
# clock_report.tcl : clock tree cells, latency and slew of one database
# -----------------------------------------------------------------------------

# Run with plain openroad from the project's root. CLOCK_REPORT_ODB names the
# database and CLOCK_REPORT_CORNER the corner (slow or typ). With
# CLOCK_REPORT_SPEF the nets take that extraction, else placement estimates
# with the RC of CLOCK_REPORT_RC (default the flow's).
foreach name {CLOCK_REPORT_ODB CLOCK_REPORT_CORNER} {
    if {![info exists ::env($name)]} {
        puts "clock_report: $name not set"
        exit 1
    }
}
set corner $::env(CLOCK_REPORT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
}
if {![dict exists $views $corner]} {
    puts "clock_report: unknown corner $corner"
    exit 1
}

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------

lassign [dict get $views $corner] cell_view pad_view sram_corner
read_liberty $platform/$cell_view.lib
read_liberty $platform/$pad_view.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_liberty $sram_dir/${macro}_${sram_corner}.lib
}
read_db $::env(CLOCK_REPORT_ODB)

set ::env(CORNERS) {}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc flow/constraints/tohp.sdc

if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    read_spef $::env(CLOCK_REPORT_SPEF)
    set source "extraction [file tail $::env(CLOCK_REPORT_SPEF)]"
} else {
    # Both corners take the slow corner's scale of the fitted RC, so the
    # typical corner's wires read 12% heavy.
    set rc flow/route/parasitics.tcl
    if {[info exists ::env(CLOCK_REPORT_RC)]} {
        set rc $::env(CLOCK_REPORT_RC)
    }
    source $rc
    set source "placement estimate"

    # With CLOCK_REPORT_CLOCK_LAYER the clock nets take that layer's fitted
    # RC instead, closer to a routed trunk than the estimate's via every 20 um.
    if {[info exists ::env(CLOCK_REPORT_CLOCK_LAYER)]} {
        set_wire_rc -clock -layer $::env(CLOCK_REPORT_CLOCK_LAYER)
        append source ", clock nets as $::env(CLOCK_REPORT_CLOCK_LAYER)"
    }
    estimate_parasitics -placement
}
puts "clock_report: [file tail $::env(CLOCK_REPORT_ODB)], corner $corner, $source"

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cells of the clock network
# -----------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Buffers counted by master and by depth below the nearest gate or pad, and
# gates with the register and macro pins that each one reaches
set ::cells [dict create]
set ::gate_sinks [dict create]

proc walk {net depth gates} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            dict incr ::cells "$master [expr {$depth + 1}]"
            set out [output_net $inst]
            if {$out ne "NULL"} {
                walk $out [expr {$depth + 1}] $gates
            }
        } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict incr ::cells "$master 0"
            walk [output_net $inst] 0 [concat $gates [list [$inst getName]]]
        } else {
            foreach gate $gates {
                dict incr ::gate_sinks $gate
            }
        }
    }
}

foreach pad [$block getInsts] {
    if {![regexp {^u_pad_(core|rx|add)_clk\.} [$pad getName]]} {
        continue
    }
    walk [[$pad findITerm p2c] getNet] 0 {}
}
if {![llength [lsearch -all -not [dict keys $::cells] sg13g2_slgcp*]]} {
    puts "clock_report: no clock buffer found below the clock pads"
    exit 1
}

set masters [lsort -unique [lmap key [dict keys $::cells] {lindex $key 0}]]
set depths  [lsort -integer -unique [lmap key [dict keys $::cells] {lindex $key 1}]]
puts "\nClock cells by depth below their gate or pad"
puts [format "%-22s %s %7s %9s" master [join [lmap depth $depths {format %4d $depth}] ""] count area_um2]
set total_count 0
set total_area 0.0
foreach master $masters {
    set mterm [[ord::get_db] findMaster $master]
    set area [expr {[$mterm getWidth] * [$mterm getHeight] / 1e6}]
    set line [format "%-22s " $master]
    set count 0
    foreach depth $depths {
        set number [expr {[dict exists $::cells "$master $depth"] ? [dict get $::cells "$master $depth"] : 0}]
        append line [format %4d $number]
        incr count $number
    }
    puts [format "%s %7d %9.0f" $line $count [expr {$count * $area}]]
    incr total_count $count
    set total_area [expr {$total_area + $count * $area}]
}
puts [format "%-22s %s %7d %9.0f" total [string repeat " " [expr {4 * [llength $depths]}]] $total_count $total_area]

# -----------------------------------------------------------------------------
# Register latency and clock pin slew
# -----------------------------------------------------------------------------

proc pin_of {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

puts "\nRegister clock latency and clock pin slew, $corner corner, $source"
puts [format "%-9s %9s %9s %9s %9s %9s %9s" clock registers min_ns mean_ns max_ns slew_ps macro_ns]
foreach clock {core_clk rx_clk add_clk} {
    set registers [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    if {![llength $registers]} {
        puts "clock_report: no register on $clock"
        exit 1
    }
    set sum 0.0
    set low Inf
    set high 0.0
    set slew 0.0
    set count 0
    set macro 0.0
    set slew_pin ""
    foreach pin $registers {
        # A two-port macro is listed under both of its clocks.
        if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            puts "clock_report: no arrival at [get_full_name $pin]"
            exit 1
        }
        if {[get_property $pin slew_max] > $slew} {
            set slew [get_property $pin slew_max]
            set slew_pin [get_full_name $pin]
        }
        if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set macro [expr {max($macro, $arrival)}]
            continue
        }
        set sum [expr {$sum + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
        incr count
    }
    puts [format "%-9s %9d %9.3f %9.3f %9.3f %9.0f %9.3f  %s" $clock $count $low \
        [expr {$sum / $count}] $high [expr {1000.0 * $slew}] $macro $slew_pin]
}

# -----------------------------------------------------------------------------
# Gates
# -----------------------------------------------------------------------------

# Gates of 64 sinks or more, with the arrival at their clock pin
puts "\nGates of 64 sinks or more, $corner corner"
puts [format "%-48s %6s %9s %9s %9s" gate sinks x_um y_um clock_ns]
foreach {gate count} [lsort -stride 2 -index 1 -integer -decreasing $::gate_sinks] {
    if {$count < 64} {
        continue
    }
    set inst [$block findInst $gate]
    set box [$inst getBBox]
    set arrival [get_property [pin_of [$inst findITerm CLK]] arrival_max_rise]
    puts [format "%-48s %6d %9.1f %9.1f %9.3f" $gate $count [expr {[$box xMin] / 1000.0}] \
        [expr {[$box yMin] / 1000.0}] $arrival]
}

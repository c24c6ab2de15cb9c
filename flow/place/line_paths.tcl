# -----------------------------------------------------------------------------
# line_paths.tcl : worst line-path slack and wire at global route
# -----------------------------------------------------------------------------

# LINE_DB and LINE_SDC name the 5_1_grt database and its constraints. The
# table goes to standard output, one line a path and one total a clock.
# LINE_ROUTE=1 routes a tree database (4_cts) first, with the flow's layer
# settings, no repair, and its overflow left in place. The clock nets lose
# their non-default rules for it, because on a congested database the router
# drops them a few at a time, with a full round of iterations for each step.

set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $lib/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

read_db $::env(LINE_DB)
read_sdc $::env(LINE_SDC)
source [file join [file dirname [info script]] .. route parasitics.tcl]
set_propagated_clock [all_clocks]

if {[info exists ::env(LINE_ROUTE)] && $::env(LINE_ROUTE)} {
    source [file join [file dirname [info script]] .. route layers.tcl]
    foreach net [[ord::get_db_block] getNets] {
        $net setNonDefaultRule NULL
    }
    global_route -allow_congestion -congestion_iterations 30 -verbose
}

estimate_parasitics -global_routing

# Whole design
report_worst_slack -max -digits 3
report_tns -digits 2
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# Worst paths by capture clock
# -----------------------------------------------------------------------------

set path_count 20
set clocks     {rx_clk add_clk drop_clk tx_clk core_clk}

# nets of each path, clock pins left out
set all_nets {}
foreach clock $clocks {
    set paths($clock) {}
    foreach path_end [find_timing_paths -path_delay max -path_group $clock \
                          -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        # A path that STA cannot list (STA-2204 on one receive path) is skipped
        # and named, so that the other paths are still counted.
        if {[catch {
            if {$path_end eq "NULL"} {
                continue
            }
            set nets {}
            if {[catch {get_property $path_end points} points]} {
                set points {}
            }
            foreach point $points {
                if {[catch {get_property $point pin} pin] || $pin eq "NULL"} {
                    continue
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq "" || [catch {get_property $pin is_register_clock} clock_pin] || $clock_pin} {
                    continue
                }
                lappend nets [get_full_name $net]
            }
            set nets [lsort -unique $nets]
            if {[catch {get_full_name [get_property $path_end endpoint]} endpoint]} {
                set endpoint -
            }
            if {[catch {get_property $path_end slack} slack]} {
                continue
            }
            lappend paths($clock) [list $endpoint $slack $nets]
        } message]} {
            puts "line_paths: $clock path skipped ($message)"
            continue
        }
        lappend all_nets {*}$nets
    }
}

# routed length of those nets
set lengths_file line_paths_lengths.txt
if {[info exists ::env(LINE_LENGTHS)]} {
    set lengths_file $::env(LINE_LENGTHS)
}
report_wire_length -net [lsort -unique $all_nets] -global_route -file $lengths_file
set listing [open $lengths_file]
while {[gets $listing line] >= 0} {
    set fields [regexp -all -inline {[^\s,]+} $line]
    if {[string match grt* [lindex $fields 0]]} {
        set length([lindex $fields 1]) [lindex $fields 2]
    }
}
close $listing

puts [format "%-9s %-60s %9s %5s %10s" clock endpoint slack nets wire_um]
foreach clock $clocks {
    set clock_nets {}
    foreach path $paths($clock) {
        lassign $path endpoint slack nets
        set wire 0.0
        foreach net $nets {
            if {[info exists length($net)]} {
                set wire [expr {$wire + $length($net)}]
            }
        }
        puts [format "%-9s %-60s %9.3f %5d %10.1f" $clock $endpoint $slack [llength $nets] $wire]
        lappend clock_nets {*}$nets
    }

    set clock_nets [lsort -unique $clock_nets]
    set wire 0.0
    set unrouted 0
    foreach net $clock_nets {
        if {[info exists length($net)]} {
            set wire [expr {$wire + $length($net)}]
        } else {
            incr unrouted
        }
    }
    set worst [expr {[llength $paths($clock)] ? [lindex $paths($clock) 0 1] : 0}]
    puts [format "total %-7s paths %2d worst %7.3f nets %4d unrouted %3d wire %10.1f um" \
              $clock [llength $paths($clock)] $worst [llength $clock_nets] $unrouted $wire]
}

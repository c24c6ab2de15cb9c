# -----------------------------------------------------------------------------
# clock_latency.tcl : register clock latency per clock on extracted parasitics
# -----------------------------------------------------------------------------

foreach name {LATENCY_ODB LATENCY_SPEF LATENCY_SDC LATENCY_PROJECT LATENCY_CORNER LATENCY_MODE LATENCY_CLOCKS LATENCY_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_latency: $name not set"
    }
}
set corner $::env(LATENCY_CORNER)
set out    $::env(LATENCY_OUT)
source [file join [file dirname [file normalize [info script]]] .. flow handoff corners.tcl]
foreach file [concat [corner_libraries $corner] [list $::env(LATENCY_ODB) $::env(LATENCY_SPEF) $::env(LATENCY_SDC)]] {
    if {![file readable $file]} {
        error "clock_latency: cannot read $file"
    }
}

# -----------------------------------------------------------------------------
# Design, constraints and parasitics
# -----------------------------------------------------------------------------

read_corner_libraries $corner
read_db $::env(LATENCY_ODB)

set role [dict get {slow slow typ typical fast fast} [lindex [split $corner _] 0]]
foreach {name value} [list SIGNOFF_MODE $::env(LATENCY_MODE) SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
set here [pwd]
cd $::env(LATENCY_PROJECT)
source $::env(LATENCY_SDC)
cd $here

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation

sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(LATENCY_SPEF)] 1]
read_spef $::env(LATENCY_SPEF)
sta::set_path_divider /

foreach name $::env(LATENCY_CLOCKS) {
    if {[llength [get_clocks -quiet $name]] == 0} {
        error "clock_latency: clock $name not defined in mode $::env(LATENCY_MODE)"
    }
}

# -----------------------------------------------------------------------------
# Clock paths
# -----------------------------------------------------------------------------

# A vertex holds no path until the arrivals are brought up to date, which the
# worst slack does.
set scene [sta::cmd_scene]
report_worst_slack -max -digits 3

# Sense of each cell arc on a clock path, so that a path through an inverter
# is measured from the clock's falling edge.
proc inverts {instance from to} {
    set cell [$instance liberty_cell]
    set key "[$cell name] $from $to"
    if {![info exists ::sense($key)]} {
        set ::sense($key) ""
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs from] eq "NULL" || [[$arcs from] bus_name] ne $from || [[$arcs to] bus_name] ne $to} {
                continue
            }
            foreach arc [$arcs timing_arcs] {
                if {[$arc from_edge_name] eq "rise"} {
                    set ::sense($key) [expr {[$arc to_edge_name] eq "fall"}]
                }
            }
        }
        if {$::sense($key) eq ""} {
            error "clock_latency: no arc from $from to $to in [$cell name]"
        }
    }
    return $::sense($key)
}

# An integrated clock gate is a cell on the clock path with a setup check.
proc is_gate {instance} {
    set cell [$instance liberty_cell]
    if {![info exists ::gate_cell([$cell name])]} {
        set ::gate_cell([$cell name]) 0
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs role] eq "setup"} {
                set ::gate_cell([$cell name]) 1
            }
        }
    }
    return $::gate_cell([$cell name])
}

proc active_edge {pin} {
    set instance [$pin instance]
    set port [get_property $pin lib_pin_name]
    foreach arcs [[$instance liberty_cell] timing_arc_sets] {
        if {[$arcs role] in {{Reg Clk to Q} {Latch En to Q}} && [$arcs from] ne "NULL" && [[$arcs from] bus_name] eq $port} {
            return [[lindex [$arcs timing_arcs] 0] from_edge_name]
        }
    }
    error "clock_latency: no clock-to-output arc at [get_full_name $pin]"
}

# Latency of the late arrival of one edge at a pin, in ns, with the pins of
# its path from the clock source.
proc latency {pin clock edge} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL"} {
        error "clock_latency: no arrival at [get_full_name $pin]"
    }
    set pins [$path pins]
    set source_edge $edge
    foreach output [lrange $pins 0 end-1] input [lrange $pins 1 end] {
        set instance [$input instance]
        if {[$input is_top_level_port] || $instance ne [$output instance]} {
            continue
        }
        if {[inverts $instance [get_property $input lib_pin_name] [get_property $output lib_pin_name]]} {
            set source_edge [expr {$source_edge eq "rise" ? "fall" : "rise"}]
        }
    }
    return [list [expr {([$path arrival] - [$clock time $source_edge]) * 1e9}] $pins]
}

proc name {object} {
    string map {\\ {}} [get_full_name $object]
}

# -----------------------------------------------------------------------------
# Register and macro clock pins
# -----------------------------------------------------------------------------

file mkdir $out
set table [open $out/pins.tsv w]
puts $table "pin\tkind\tclock\tlatency_ns"
set unannotated {}
set registers {}
set macro_pins {}
set sinks {}
# Spare flops have their clock pin tied and are left out by name.
foreach pin [all_registers -clock_pins] {
    if {[string match spare_g* [get_full_name [$pin instance]]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        error "clock_latency: no clock reaches [name $pin]"
    }
    if {[llength $clocks] > 1} {
        error "clock_latency: [name $pin] is clocked by [llength $clocks] clocks, not one"
    }
    set clock [lindex $clocks 0]
    lassign [latency $pin $clock [active_edge $pin]] value pins

    foreach step [lrange $pins 0 end-1] {
        if {([$step is_driver] || $step eq $pin) && ![info exists checked($step)]} {
            set checked($step) 1
            if {![sta::parasitics_annotated $step $scene]} {
                lappend unannotated [name $step]
            }
        }
    }

    # the gate nearest the source, and the sinks below it
    set root ""
    foreach step [lreverse $pins] {
        if {![$step is_top_level_port] && [$step is_driver] && [is_gate [$step instance]]} {
            set root $step
            break
        }
    }
    if {$root ne ""} {
        dict incr sinks $root
    }

    set kind register
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        set kind macro
        lappend macro_pins [list [name $pin] [get_name $clock] $value]
    } else {
        dict lappend registers [get_name $clock] $value
    }
    puts $table [format "%s\t%s\t%s\t%.4f" [name $pin] $kind [get_name $clock] $value]
}
close $table
if {[llength $unannotated]} {
    error "clock_latency: [llength $unannotated] clock pins without parasitics, first [join [lrange $unannotated 0 4] {, }]"
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

set report [open $out/latency.txt w]
proc line {text} {
    puts $text
    puts $::report $text
}

line "Register clock latency, mode $::env(LATENCY_MODE), corner $corner, late arrival (ns)"
line [format "%-10s %9s %8s %8s %8s" clock registers max mean min]
foreach name $::env(LATENCY_CLOCKS) {
    set clock [get_clocks $name]
    if {[$clock is_generated]} {
        continue
    }
    if {![dict exists $registers $name]} {
        error "clock_latency: clock $name reaches no register"
    }
    set values [dict get $registers $name]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    line [format "%-10s %9d %8.3f %8.3f %8.3f" $name [llength $values] \
        [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values]]
}

line ""
line "Forwarded clocks at their ports (ns)"
line [format "%-10s %-10s %8s" clock source latency]
foreach name $::env(LATENCY_CLOCKS) {
    set clock [get_clocks $name]
    if {![$clock is_generated]} {
        continue
    }
    foreach source [$clock sources] {
        set master [lindex [get_property $source clocks] 0]
        foreach candidate [get_property $source clocks] {
            if {![$candidate is_generated]} {
                set master $candidate
            }
        }
        lassign [latency $source $master rise] value
        line [format "%-10s %-10s %8.3f" $name [get_name $master] $value]
    }
}

line ""
line "Macro clock pins (ns)"
line [format "%-48s %-10s %8s" pin clock latency]
foreach entry [lsort -index 0 $macro_pins] {
    line [format "%-48s %-10s %8.3f" {*}$entry]
}

# Root gates as the tree step counts them, more than 64 sinks below
set root_sinks 64
if {[info exists ::env(LATENCY_ROOT_SINKS)]} {
    set root_sinks $::env(LATENCY_ROOT_SINKS)
}
line ""
line "Root clock gates, more than $root_sinks sinks, latency at the gated output (ns)"
line [format "%-48s %-10s %6s %8s" gate clock sinks latency]
set gates {}
dict for {gate count} $sinks {
    if {$count > $root_sinks} {
        set clock [lindex [get_property $gate clocks] 0]
        lassign [latency $gate $clock rise] value
        lappend gates [list [name $gate] [get_name $clock] $count $value]
    }
}
foreach entry [lsort -real -index 3 $gates] {
    line [format "%-48s %-10s %6d %8.3f" {*}$entry]
}
close $report
puts "clock_latency: done"

# -----------------------------------------------------------------------------
# tree_power.tcl : clock, register and logic power at the tree stage
# -----------------------------------------------------------------------------

foreach name {TREE_ODB TREE_ACTIVITY TREE_SDC TREE_RC TREE_PROJECT TREE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "tree_power: $name not set"
    }
}
set out $::env(TREE_OUT)
set spef ""
if {[info exists ::env(TREE_SPEF)]} {
    set spef $::env(TREE_SPEF)
}
set calibrate [expr {[info exists ::env(TREE_CALIBRATE)] && $::env(TREE_CALIBRATE)}]
set here [file dirname [file normalize [info script]]]
source [file join $here .. handoff corners.tcl]
foreach file [concat [corner_libraries typ_1p20V_25C] $::env(TREE_ODB) $::env(TREE_ACTIVITY) $::env(TREE_SDC) $::env(TREE_RC) $spef] {
    if {![file readable $file]} {
        error "tree_power: cannot read $file"
    }
}

# Extracted over estimated wire capacitance of the nets that the tree's
# cells drive, each net weighted by its activity, on route-09's 4_cts against
# sign-off's typical extraction (runs/base-01.rst). The estimate gives leaf
# nets the signal wire and the nets above them the clock wire, so the factors
# hold only for the placement RC that they were derived with (F/m).
set clock_scale {gate 0.438 tree 0.511 leaf 0.649}
set calibrated_wire {signal 2.2528e-10 clock 2.64e-10}

# -----------------------------------------------------------------------------
# Typical corner, workload mode
# -----------------------------------------------------------------------------

define_corners typ
read_corner_libraries typ_1p20V_25C
read_db $::env(TREE_ODB)

foreach {name value} {SIGNOFF_MODE func SIGNOFF_CORNER typ_1p20V_25C SIGNOFF_ROLE typical} {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
set start [pwd]
cd $::env(TREE_PROJECT)
source $::env(TREE_SDC)
cd $start
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# -----------------------------------------------------------------------------
# Tree nets and groups
# -----------------------------------------------------------------------------

# Pads and macros first, then every cell with a clock on an output, then the
# registers, and the rest is logic, as sign-off's power check groups them.
set registers {}
foreach instance [all_registers -cells] {
    dict set registers $instance 1
}
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins $pin 1
}

file mkdir $out
set tree_pins {}
set nets [open $out/clock_nets.tsv w]
puts $nets "net\tclass\tdriver"
foreach instance [sta::network_leaf_instances] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isPad] || [string match PAD* [$master getType]] || [string match COVER* [$master getType]]} {
        set group($instance) pad
        continue
    }
    if {[$master isBlock]} {
        set group($instance) macro
        continue
    }
    foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
        if {![llength [get_property $pin clocks]]} {
            continue
        }
        set group($instance) clock
        lappend tree_pins $pin
        set net [$pin net]
        if {$net eq "NULL"} {
            continue
        }
        set class tree
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[dict exists $register_clock_pins $load]} {
                set class leaf
            }
        }
        foreach arcs [[$instance liberty_cell] timing_arc_sets] {
            if {[$arcs role] eq "setup"} {
                set class gate
            }
        }
        dict set net_class $net $class
        puts $nets "[string map {\\ {}} [get_full_name $net]]\t$class\t[get_full_name $pin]"
    }
    if {![info exists group($instance)]} {
        set group($instance) [expr {[dict exists $registers $instance] ? "sequential" : "combinational"}]
    }
}
close $nets

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The tree's nets are scaled in the written estimate, which is then read back.
set scene [sta::cmd_scene]
if {$spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    puts "tree_power: parasitics from $spef"
} else {
    set ::env(CORNERS) typ
    source $::env(TREE_RC)
    set wire [list signal [est::wire_signal_capacitance $scene] clock [est::wire_clk_capacitance $scene]]
    foreach {kind value} $calibrated_wire {
        if {!$calibrate && abs([dict get $wire $kind] / $value - 1.0) > 1e-3} {
            error "tree_power: $::env(TREE_RC) gives $kind wire [dict get $wire $kind] F/m,\
                   the scale was derived at $value; derive it again (TREE_EXTRACTED)"
        }
    }
    estimate_parasitics -placement -spef_file $out/estimate.spef
    if {$calibrate} {
        set clock_scale {gate 1 tree 1 leaf 1}
    }
    exec python3 [file join $here estimate_gap.py] scale $out/clock_nets.tsv $out/estimate.spef $out/scaled.spef \
        {*}[lmap {class factor} $clock_scale { string cat $class = $factor }]
    read_spef $out/scaled.spef
    puts "tree_power: placement estimate, tree nets scaled by $clock_scale"
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

namespace eval ::so {}
source $::env(TREE_ACTIVITY)

proc user_activity {pin} {
    expr {[lindex [get_property $pin activity] 2] eq "user"}
}

# A tree buffer that the workload's netlist lacks would run at the full clock
# rate below a gate, so it takes the activity of the nearest annotated pin
# above it through buffers and inverters.
proc inherit {pin} {
    set step $pin
    for {set depth 0} {$depth < 64} {incr depth} {
        set cell [[$step instance] liberty_cell]
        if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
            return 0
        }
        set input [get_pins -of_objects [$step instance] -filter "direction == input"]
        if {[user_activity $input]} {
            sta::set_power_pin_activity $pin {*}[lrange [get_property $input activity] 0 1]
            return 1
        }
        if {[$input net] eq "NULL"} {
            return 0
        }
        set drivers [get_pins -quiet -of_objects [$input net] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return 0
        }
        set step [lindex $drivers 0]
        if {[user_activity $step]} {
            sta::set_power_pin_activity $pin {*}[lrange [get_property $step activity] 0 1]
            return 1
        }
    }
    return 0
}

set inherited 0
set clock_rate 0
foreach pin $tree_pins {
    if {[user_activity $pin]} {
        continue
    }
    if {[inherit $pin]} {
        incr inherited
    } else {
        incr clock_rate
    }
}

# Activity-weighted tree capacitance, the figure the scale was fitted to
set weights [open $out/clock_weights.tsv w]
puts $weights "net\tclass\tdensity"
foreach pin $tree_pins {
    if {[$pin net] ne "NULL"} {
        puts $weights "[string map {\\ {}} [get_full_name [$pin net]]]\t[dict get $net_class [$pin net]]\t[lindex [get_property $pin activity] 0]"
    }
}
close $weights

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

set annotated 0
set pins 0
foreach kind {clock sequential combinational macro pad} {
    set power($kind) 0.0
}
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
    set powers [sta::instance_power $instance $scene]
    set kind $group($instance)
    set power($kind) [expr {$power($kind) + [lindex $powers 3]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] $kind {*}$powers] \t]
    if {[$instance liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        incr annotated [user_activity $pin]
    }
}
close $table

set coverage [expr {100.0 * $annotated / $pins}]
puts [format "tree_power: activity on %d of %d pins (%.2f%%), %d tree pins inherited, %d at the clock rate" \
    $annotated $pins $coverage $inherited $clock_rate]
set cells [expr {$power(clock) + $power(sequential) + $power(combinational)}]
set line "tree_power:"
foreach kind {clock sequential combinational} {
    append line [format " %s %.3f" $kind [expr {$power($kind) * 1e3}]]
}
puts [format "%s standard_cells %.3f macro %.3f pad %.3f mW" $line [expr {$cells * 1e3}] \
    [expr {$power(macro) * 1e3}] [expr {$power(pad) * 1e3}]]
puts [format "tree_power: coverage %.2f" $coverage]

# -----------------------------------------------------------------------------
# area_classes.tcl : standard-cell area by class over flow stages
# -----------------------------------------------------------------------------

# CHECK_ODB holds one or more databases, in flow order.
set databases $::env(CHECK_ODB)
if {![llength $databases]} {
    puts "area: no database given in CHECK_ODB"
    exit 1
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# label       title
set classes {
    logic     "logic from synthesis"
    flops     "flops and latches"
    clock     "clock tree buffers and gates"
    hold      "hold buffers"
    repair    "repair buffers"
    spares    "spare cells"
    ties      "tie cells"
    antennas  "antenna diodes"
    scan      "scan cells of the flow"
    other     "unclassified"
}
set apart {
    decap     "decap"
    fill      "fill"
}

set clock_names  {clkbuf_* clkload* clksplit_* clkspan_* clkpad_* clkdelay_* clkroot_* forward_*}
# tohp_slew_* are the routed repair's buffers after drivers with no larger size
set repair_names {rebuffer* split* place* fanout* wire* max_length* max_cap* load_slew* tohp_slew_*}
set root_gate_sinks 64

proc is_through {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Register and macro pins below a net, through buffers and gates
proc sinks_below {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_through [$inst getMaster]] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            incr sinks [sinks_below [output_net $inst]]
        } else {
            incr sinks
        }
    }
    return $sinks
}

# Root gates are taken as the clock tree step takes them: clocked from a pad
# through buffers alone, with more than root_gate_sinks sinks below.
proc is_root_gate {inst} {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        if {[[$driver getMaster] isPad]} {
            return [expr {[sinks_below [output_net $inst]] > $::root_gate_sinks}]
        }
        if {![is_through [$driver getMaster]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The first rule that matches decides, so every cell lands in one class.
proc class_of {inst} {
    set name   [$inst getName]
    set master [$inst getMaster]
    set cell   [$master getName]
    if {[string match sg13g2_decap* $cell]} {
        return decap
    }
    if {[string match sg13g2_fill* $cell]} {
        return fill
    }
    if {[string match spare_* $name]} {
        return spares
    }
    if {[$master getType] eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $cell]} {
        return antennas
    }
    if {[string match sg13g2_tie* $cell]} {
        return ties
    }
    if {[matches $name $::clock_names] || [is_root_gate $inst]} {
        return clock
    }
    # the routed repair's delay cells are tohp_hold_*
    if {[string match hold* $name] || [string match tohp_hold_* $name]} {
        return hold
    }
    if {[matches $name $::repair_names]} {
        return repair
    }
    if {[string match scan_* $name]} {
        return scan
    }
    if {[regexp {^sg13g2_(s?df|dl[hl])} $cell]} {
        return flops
    }
    if {[regexp {^(_|u_)} $name]} {
        return logic
    }
    return other
}

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

proc value {table key} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return 0
}

set stages {}
foreach path $databases {
    if {![file exists $path]} {
        puts "area: $path not found"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu   [$db getDbuPerMicron]
    set stage [file rootname [file tail $path]]
    lappend stages $stage

    set area  [dict create]
    set count [dict create]
    set unclassified {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]]} {
            continue
        }
        set class [class_of $inst]
        dict set area $class [expr {[value $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr count $class
        if {$class eq "other" && [llength $unclassified] < 3} {
            lappend unclassified "[$inst getName] ([$master getName])"
        }
    }
    set areas($stage)  $area
    set counts($stage) $count
    set note "area: $stage has [value $count other] unclassified cells"
    if {[llength $unclassified]} {
        append note ", first [join $unclassified {, }]"
    }
    puts $note
    odb::dbDatabase_destroy $db
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

set first [lindex $stages 0]
set last  [lindex $stages end]
set width [tcl::mathfunc::max 12 {*}[lmap stage $stages {string length $stage}]]

proc total {table stage} {
    set sum 0
    foreach {class title} $::classes {
        set sum [expr {$sum + [value [set ::${table}($stage)] $class]}]
    }
    return $sum
}

proc table {table heading} {
    set growth [expr {[total $table $::last] - [total $table $::first]}]
    puts ""
    set line [format "%-30s" $heading]
    foreach stage [concat $::stages growth] {
        append line [format " %*s" $::width $stage]
    }
    puts [format "%s %7s" $line share]
    foreach {class title} [concat $::classes {total total} $::apart] {
        set values {}
        foreach stage $::stages {
            if {$class eq "total"} {
                lappend values [total $table $stage]
            } else {
                lappend values [value [set ::${table}($stage)] $class]
            }
        }
        set change [expr {[lindex $values end] - [lindex $values 0]}]
        set line [format "%-30s" $title]
        foreach value [concat $values $change] {
            append line [format " %*.0f" $::width $value]
        }
        if {$class ni {decap fill} && $growth != 0} {
            append line [format " %7.1f%%" [expr {100.0 * $change / $growth}]]
        }
        if {$class eq "total"} {
            puts [string repeat - [string length $line]]
        }
        puts $line
        if {$class eq "total"} {
            puts ""
        }
    }
}

table areas  "area (um2)"
table counts "cells"

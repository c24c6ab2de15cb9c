# -----------------------------------------------------------------------------
# clock_procs.tcl : clock tree queries shared by the tree hooks
# -----------------------------------------------------------------------------

# A gate with more sinks than this stops a whole domain or block (transmit
# domain, receive framer and pointer engine, processor, BIST engine).
set ::root_gate_sinks 64

proc tohp_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Root gates, with the input pad that clocks each
proc tohp_root_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            continue
        }
        if {[llength [tohp_sinks_below [$inst findITerm CLK]]] <= $::root_gate_sinks} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set driver [tohp_net_driver $net]
        while {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            set driver [tohp_net_driver [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver eq "NULL" || ![string match u_pad_* [[$driver getInst] getName]]} {
            error "clock_gates: [$inst getName] is not clocked from a pad"
        }
        lappend gates $inst [$driver getInst]
    }
    return $gates
}

proc tohp_input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc tohp_is_clock_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]}]
}

# Buffers of the tree builder, not those placed by the hooks
proc tohp_is_tree_buffer {inst} {
    set name [$inst getName]
    return [expr {[string match clkbuf_* $name] && ![regexp {^clkbuf_(trunk|node|tap)_} $name]}]
}

# Clock pins of registers and macros below a load pin of a clock net
proc tohp_sinks_below {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[tohp_is_clock_buffer $inst]} {
        set out [$inst findITerm X]
    } elseif {[string match sg13g2_slgcp* $master]} {
        set out [$inst findITerm GCLK]
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK [[$iterm getMTerm] getName]]} {
        return [list $iterm]
    } else {
        return {}
    }
    set net [$out getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks {*}[tohp_sinks_below $load]
        }
    }
    return $sinks
}

proc tohp_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Mean slow-corner clock arrival over a list of sink pins
proc tohp_mean_arrival {sinks} {
    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [get_property [tohp_pin $sink] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

# Clock buffers left without a load, removed up the tree
proc tohp_remove_dead_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [tohp_net_driver $net]
        if {$driver eq "NULL" || ![tohp_is_clock_buffer [$driver getInst]]} {
            return
        }
        set inst [$driver getInst]
        set above [[$inst findITerm A] getNet]
        puts "clock tree: removing [$inst getName] without load"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# Input pad at the root of a clock net, through buffers and gates
proc clock_pad_of {net} {
    while {$net ne "NULL"} {
        set driver [tohp_net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match u_pad_* [$inst getName]]} {
            return [$inst getName]
        }
        if {[tohp_is_clock_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Geometry of loads
# -----------------------------------------------------------------------------

# A load's place: an SRAM's clock pin where it lies on the SRAM's edge (rf1,
# flipped, has it on its top edge, 700 um wide: route-13's processor leaf
# took the SRAM's centre for it and sat below rf1), other cells' centres.
proc tohp_point {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm]
        }
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
                 [expr {([$box yMin] + [$box yMax]) / 2000.0}] $iterm]
}

proc tohp_span {members} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc tohp_centre {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    return [list $x $y]
}

proc tohp_reach {points} {
    lassign [tohp_centre $points] cx cy
    return [tcl::mathfunc::max {*}[lmap point $points {
        expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}
    }]]
}

# Index of the longer side of the points' bounding box, x 0 and y 1
proc tohp_long_axis {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
}

# Cut along the longer side of the bounding box at the place where the two
# parts' summed squared spread is least
proc tohp_cut {points} {
    set axis [tohp_long_axis $points]
    set sorted [lsort -real -index $axis $points]
    set values [lmap point $sorted {lindex $point $axis}]
    set count [llength $values]
    set total 0.0
    set total_square 0.0
    foreach value $values {
        set total [expr {$total + $value}]
        set total_square [expr {$total_square + $value * $value}]
    }
    set best Inf
    set cut 1
    set left 0.0
    set left_square 0.0
    for {set index 1} {$index < $count} {incr index} {
        set value [lindex $values [expr {$index - 1}]]
        set left [expr {$left + $value}]
        set left_square [expr {$left_square + $value * $value}]
        set right_count [expr {$count - $index}]
        set spread [expr {$left_square - $left * $left / $index
                          + ($total_square - $left_square) - ($total - $left) ** 2 / $right_count}]
        if {$spread < $best} {
            set best $spread
            set cut $index
        }
    }
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Groups cut where they are tightest until a measure of each (tohp_span,
# tohp_reach) is within a limit
proc tohp_cut_until {points measure limit} {
    if {[llength $points] < 2 || [$measure $points] <= $limit} {
        return [list $points]
    }
    lassign [tohp_cut $points] first second
    return [concat [tohp_cut_until $first $measure $limit] [tohp_cut_until $second $measure $limit]]
}

# Clock buffer at a point, driven from a net; gives its output net
proc tohp_add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $out
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    return $out
}

# Gates below a gate, through buffers
proc tohp_gates_below {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach load [tohp_input_loads $net] {
                set inst [$load getInst]
                if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
                    lappend found $inst
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {[tohp_is_clock_buffer $inst]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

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

proc tohp_is_clock_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]}]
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

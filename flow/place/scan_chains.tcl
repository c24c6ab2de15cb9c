# -----------------------------------------------------------------------------
# scan_chains.tcl : stitch the eight scan chains by placement
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# chain  clock
set chain_plan {
    0    core_clk
    1    core_clk
    2    core_clk
    3    core_clk
    4    core_clk
    5    rx_clk
    6    rx_clk
    7    add_clk
}

# Rows of the serpentine, about ten cell rows high
set band_height [ord::microns_to_dbu 40.0]

# -----------------------------------------------------------------------------
# Clock domain of each scan flop
# -----------------------------------------------------------------------------

# Walk back from a clock net through clock gates and buffers to its input pad.
proc clock_pad {net} {
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^u_pad_(\w+)\.} [$inst getName] -> pad]} {
            return $pad
        }
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create]
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_pad [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk rx_clk add_clk}} {
        lappend unclocked [$inst getName]
        continue
    }
    dict lappend flops $clock $inst
}
if {[llength $unclocked]} {
    error "scan_chains: [llength $unclocked] scan flops without a known clock, first [lindex $unclocked 0]"
}

# -----------------------------------------------------------------------------
# Order and split by domain
# -----------------------------------------------------------------------------

# A chain must not end on the first stage of a synchronizer, whose output would
# then reach a pad in shift mode and count as an unsynchronized crossing.
proc first_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    return [expr {$net ne "NULL" && [regexp {\.stage1(\[\d+\])?$} [$net getName]]}]
}

# A chain's first and last flops are on port paths in shift mode, where
# sign-off holds their clock arrival within 1.2 ns of the clock's mean. The
# flops behind a clock gate are the bulk of each domain and arrive near its
# mean, while the few on the ungated taps by the clock pads arrive up to
# 1.9 ns before it (the add clock monitor's divider, 4_cts of route-11).
# Each chain therefore starts and ends on a flop behind a gate.
proc gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            return [expr {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]}]
        }
    }
    return 0
}

set chains [dict create]
foreach clock {core_clk rx_clk add_clk} {
    set members {}
    foreach {chain chain_clock} $chain_plan {
        if {$chain_clock eq $clock} {
            lappend members $chain
        }
    }

    # serpentine through bands from the bottom of the core
    set keyed {}
    foreach inst [dict get $flops $clock] {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }

    set count [llength $ordered]
    set start 0
    set index 0
    foreach chain $members {
        incr index
        set end [expr {$count * $index / [llength $members]}]
        set flops_of_chain [lrange $ordered $start [expr {$end - 1}]]
        set start $end

        # the first gated flop to the start
        set head 0
        while {$head < [llength $flops_of_chain] && ![gated [lindex $flops_of_chain $head]]} {
            incr head
        }
        if {$head == [llength $flops_of_chain]} {
            error "scan_chains: chain $chain holds no flop behind a clock gate"
        }
        set first [lindex $flops_of_chain $head]
        set flops_of_chain [linsert [lreplace $flops_of_chain $head $head] 0 $first]

        # the last gated flop that is no first stage to the end
        set swap [expr {[llength $flops_of_chain] - 1}]
        while {$swap > 0 && ([first_stage [lindex $flops_of_chain $swap]]
                             || ![gated [lindex $flops_of_chain $swap]])} {
            incr swap -1
        }
        if {$swap <= 0} {
            error "scan_chains: chain $chain has no gated flop to end on that is no synchronizer first stage"
        }
        set tail [lindex $flops_of_chain $swap]
        set flops_of_chain [lreplace $flops_of_chain $swap $swap]
        lappend flops_of_chain $tail

        dict set chains $chain $flops_of_chain
    }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc pad_core_net {pad} {
    set inst [[ord::get_db_block] findInst "u_pad_${pad}.u_cell"]
    if {$inst eq "NULL"} {
        error "scan_chains: no pad u_pad_${pad}"
    }
    return [[$inst findITerm p2c] getNet]
}

set scan_enable [pad_core_net scan_en]

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain position clock instance"
dict for {chain members} $chains {
    set previous [pad_core_net rx_data_$chain]
    set position 0
    foreach inst $members {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous

        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
            $output connect $previous
        }
        puts $listing "$chain $position [dict get $chain_plan $chain] [$inst getName]"
        incr position
    }

    # The tap input was tied low in the RTL. The tap is released from
    # do-not-touch for good, because repair_design stops (RSZ-3006) when it
    # cannot buffer the chain's last wire in front of it.
    set tap [$block findInst "u_core.u_scan_out_${chain}.u_cell"]
    set tap_input [$tap findITerm A]
    set tie [$tap_input getNet]
    $tap setDoNotTouch 0
    $tap_input disconnect
    $tap_input connect $previous
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
    }

    puts "scan chain $chain: [llength $members] flops on [dict get $chain_plan $chain]"
}
close $listing

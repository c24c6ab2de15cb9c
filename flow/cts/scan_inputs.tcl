# -----------------------------------------------------------------------------
# scan_inputs.tcl : scan inputs isolated from the receive registers in shift
# -----------------------------------------------------------------------------
#
# Each rx_data bit is the scan input of one chain and the line data of the
# receive registers. Where the chain is clocked by core_clk or add_clk, shift
# mode would time the bit against the chain clock into rx_clk registers: a
# crossing of a 10 ns input budget (25% of the 40 ns shift period) that the
# 8 ns crossing bound cannot hold. A NOR gate with an inverted input passes
# the bit to the receive registers only while scan_en is low, so that in shift
# the bit reaches its chain alone. With scan_en low the function is unchanged.
#
# The other way round, the bit reaches its chain's first flop through an AND
# gate that scan_en opens, so that outside shift the line data is no path
# into a core or transmit register (a crossing from rx_clk, bounded at 8 ns),
# and through four delay cells: in shift the tester's input holds for 0 ns
# after the edge, while the chain clock reaches the first flop 2.2 to 2.6 ns
# after its pad at the slow corner (hold -1.57 ns in route-03, where repair
# left these paths alone).
set ::scan_input_delay_cells 4
set ::scan_input_held {}

source [file join [file dirname [info script]] clock_procs.tcl]

set block    [ord::get_db_block]
set isolated 0

# End loads of a net, through buffers that placement repair put in
proc tohp_end_loads {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]
            || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            lappend ends {*}[tohp_end_loads [[$inst findITerm X] getNet]]
        } else {
            lappend ends $iterm
        }
    }
    return $ends
}

foreach pad [$block getInsts] {
    if {![string match u_pad_rx_data_* [$pad getName]] || [$pad findITerm p2c] eq "NULL"} {
        continue
    }
    set net [[$pad findITerm p2c] getNet]
    set head {}
    set loads {}
    foreach iterm [tohp_end_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend head $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $head] != 1} {
        error "scan_inputs: [$pad getName] reaches [llength $head] scan inputs, not one chain head"
    }
    set head_inst [[lindex $head 0] getInst]
    set clock_pad [clock_pad_of [[$head_inst findITerm CLK] getNet]]
    if {$clock_pad eq ""} {
        error "scan_inputs: no clock pad for chain head [$head_inst getName]"
    }
    if {$clock_pad eq "u_pad_rx_clk.u_cell"} {
        puts "scan_inputs: [$pad getName] feeds an rx_clk chain, left as is"
        continue
    }
    if {![llength $loads]} {
        error "scan_inputs: [$pad getName] has no receive loads"
    }
    set scan_en [[$head_inst findITerm SCE] getNet]
    if {$scan_en eq "NULL"} {
        error "scan_inputs: chain head [$head_inst getName] has no scan enable"
    }

    regsub -all {[^A-Za-z0-9]+} [$pad getName] _ label
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nor2b_1] scan_isolate_$label]
    set out  [odb::dbNet_create $block scan_isolate_${label}_net]
    [$gate findITerm A] connect $scan_en
    [$gate findITerm B_N] connect $net
    [$gate findITerm Y] connect $out
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $out
        tohp_remove_dead_buffers $old
    }
    $gate setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
    $gate setPlacementStatus PLACED

    # scan path: AND gate, then delay cells, into the chain head
    set head_pin [lindex $head 0]
    set head_old [$head_pin getNet]
    set head_box [$head_inst getBBox]
    set and_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_enable_$label]
    set previous [odb::dbNet_create $block scan_enable_${label}_net]
    $head_pin disconnect
    [$and_gate findITerm A] connect $net
    [$and_gate findITerm B] connect $scan_en
    [$and_gate findITerm X] connect $previous
    $and_gate setLocation [$head_box xMin] [$head_box yMin]
    $and_gate setPlacementStatus PLACED
    for {set index 0} {$index < $::scan_input_delay_cells} {incr index} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] scan_delay_${label}_$index]
        set next [odb::dbNet_create $block scan_delay_${label}_${index}_net]
        [$cell findITerm A] connect $previous
        [$cell findITerm X] connect $next
        $cell setLocation [$head_box xMin] [$head_box yMin]
        $cell setPlacementStatus PLACED
        lappend ::scan_input_held $cell
        set previous $next
    }
    $head_pin connect $previous
    tohp_remove_dead_buffers $head_old
    incr isolated
    puts "scan_inputs: [$pad getName] isolated from [llength $loads] receive loads while [$scan_en getName] is high, and to [$head_inst getName] through an AND gate and $::scan_input_delay_cells delay cells (chain clocked from $clock_pad)"
}
if {$isolated == 0} {
    error "scan_inputs: no scan input isolated"
}

# global_connect skips cells that are held, so the delay cells are held only
# once their supply pins are connected.
global_connect
foreach cell $::scan_input_held {
    $cell setDoNotTouch 1
}

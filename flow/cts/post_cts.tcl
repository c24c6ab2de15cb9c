# -----------------------------------------------------------------------------
# post_cts.tcl : tap trees, forwarded clocks, then timing repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]

proc tohp_location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Chain of delay cells in front of one load pin
proc tohp_delay_chain {iterm cells prefix} {
    set pin [tohp_pin $iterm]
    set location [tohp_location [$iterm getInst]]
    set index 0
    set chain {}
    foreach cell $cells {
        set name ${prefix}_$index
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
            -buffer_name $name -net_name ${name}_net]
        lappend chain $buffer
        set pin [get_pins [get_full_name $buffer]/A]
        incr index
    }

    # Repair may neither remove nor resize the chain, and it can insert
    # nothing in front of a cell that is already held.
    foreach buffer $chain {
        set_dont_touch $buffer
        lappend ::tohp_inserted $buffer
    }
}

set ::tohp_inserted {}

# -----------------------------------------------------------------------------
# Fanout of the tree buffers
# -----------------------------------------------------------------------------

# Delay chains are held against repair, not against the tree's own cuts
proc tohp_move_load {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}

# The tree builder can drive more loads from one buffer than the library's
# limit of 8 (16 loads under a register tap). Such a buffer gets one more
# level: its loads are sorted by x and cut into runs of at most 8, each behind
# a copy of the buffer at the runs' centre.
proc tohp_split_loads {net master loads limit prefix} {
    set block  [ord::get_db_block]
    set count  [llength $loads]
    set runs   [expr {($count + $limit - 1) / $limit}]
    set size   [expr {($count + $runs - 1) / $runs}]
    set sorted [lsort -real -index 0 [lmap iterm $loads {
        list [lindex [tohp_location [$iterm getInst]] 0] $iterm
    }]]
    regsub -all {[^A-Za-z0-9]+} [$net getName] _ label
    for {set run 0} {$run < $runs} {incr run} {
        set members [lrange $sorted [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
        set name ${prefix}_${label}_$run
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set iterm [lindex $member 1]
            lassign [tohp_location [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]

            tohp_move_load $iterm $out
        }
        $buffer setLocation [ord::microns_to_dbu [expr {$sum_x / [llength $members]}]] \
                            [ord::microns_to_dbu [expr {$sum_y / [llength $members]}]]
        $buffer setPlacementStatus PLACED
    }
    puts "clock tree: [$net getName] had $count loads, now $runs buffers of at most $size"
}

proc tohp_split_fanout {limit} {
    set wide {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [tohp_net_driver $net]
        if {$driver eq "NULL" || ![tohp_is_tree_buffer [$driver getInst]]} {
            continue
        }
        set loads [tohp_input_loads $net]
        if {[llength $loads] > $limit} {
            lappend wide $net [[$driver getInst] getMaster] $loads
        }
    }
    foreach {net master loads} $wide {
        tohp_split_loads $net $master $loads $limit clksplit
    }
    return [expr {[llength $wide] / 3}]
}

# -----------------------------------------------------------------------------
# Span of the leaves
# -----------------------------------------------------------------------------

# A leaf net of the tree builder whose loads span more than the leaf span of
# the hand-built branches is cut where its loads are tightest, again until
# each part fits, and each part gets a buffer beside it, driven from the same
# net as the original, so that the leaf keeps its depth in the tree.
set ::leaf_copy sg13g2_buf_4

proc tohp_split_span {span} {
    set block [ord::get_db_block]
    set wide {}
    foreach net [$block getNets] {
        set driver [tohp_net_driver $net]
        if {$driver eq "NULL" || ![tohp_is_tree_buffer [$driver getInst]]} {
            continue
        }
        set loads [tohp_input_loads $net]
        set members {}
        set leaf 1
        foreach iterm $loads {
            if {[tohp_is_clock_buffer [$iterm getInst]]} {
                set leaf 0
                break
            }
            lappend members [concat [tohp_location [$iterm getInst]] [list $iterm]]
        }
        if {$leaf && [llength $members] > 1 && [tohp_span $members] > $span} {
            lappend wide $net $driver $members
        }
    }
    set copies 0
    foreach {net driver members} $wide {
        set buffer [$driver getInst]
        set above  [[$buffer findITerm A] getNet]
        set master [[ord::get_db] findMaster $::leaf_copy]
        set parts  [tohp_cut_until $members tohp_span $span]
        regsub -all {[^A-Za-z0-9]+} [$net getName] _ label
        # The part nearest the original buffer stays on it.
        lassign [tohp_location $buffer] bx by
        set nearest 0
        set best Inf
        set centres {}
        foreach part $parts {
            set cx [expr {[tcl::mathop::+ {*}[lmap m $part {lindex $m 0}]] / [llength $part]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap m $part {lindex $m 1}]] / [llength $part]}]
            lappend centres [list $cx $cy]
            set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
            if {$distance < $best} {
                set best $distance
                set nearest [expr {[llength $centres] - 1}]
            }
        }
        set index 0
        foreach part $parts centre $centres {
            if {$index == $nearest} {
                incr index
                continue
            }
            set name clkspan_${label}_$index
            set copy [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block ${name}_net]
            $out setSigType CLOCK
            [$copy findITerm A] connect $above
            [$copy findITerm X] connect $out
            foreach member $part {
                tohp_move_load [lindex $member 2] $out
            }
            $copy setLocation [ord::microns_to_dbu [lindex $centre 0]] [ord::microns_to_dbu [lindex $centre 1]]
            $copy setPlacementStatus PLACED
            incr copies
            incr index
        }
        puts [format "clock tree: %s spans %.0f um over %d loads, now %d leaf buffers" \
            [$net getName] [tohp_span $members] [llength $members] [llength $parts]]
    }
    return $copies
}

puts "clock tree: [tohp_split_span $::leaf_span] leaf buffers added for span"
puts "clock tree: [tohp_split_fanout 8] tree buffers split for fanout"

# -----------------------------------------------------------------------------
# Gates with late enables
# -----------------------------------------------------------------------------

# A gate placed at its trunk's start (clock_gates.tcl) gets its clock about
# 1.7 ns before its enable's registers do, and its enable must come back to
# it. Where that leaves the gating check of the gate, or of a gate below it,
# less than 0.5 ns at the slow corner (on route-11's placement, the
# processor, event, select, fabric and receive capture gates and three
# register gates, down to -3.78 ns before repair; with the scheduler
# table's gate at the start, two entry gates kept -0.47 ns after it), the gate goes
# back to its loads: the trunk buffer and repeaters in front of its tree
# then run ahead of it, as the trunk did before, and it gates only its tree.
set ::gate_check_margin 0.5

proc tohp_gate_back {gate} {
    set block [ord::get_db_block]
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ label
    set drive [$block findInst clkbuf_node_${label}_drive]
    set root  [$block findInst clkbuf_node_$label]
    if {$drive eq "NULL" || $root eq "NULL"} {
        error "post_cts: [$gate getName] has no trunk buffer and tree root"
    }
    set trunk [[$gate findITerm CLK] getNet]
    set gated [[$gate findITerm GCLK] getNet]
    set feed  [[$root findITerm A] getNet]
    [$drive findITerm A] disconnect
    [$drive findITerm A] connect $trunk
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $feed
    [$root findITerm A] disconnect
    [$root findITerm A] connect $gated
    set box [$root getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
}

# A gate moved to its trunk's start takes its enable over a wire that
# placement's repair never saw. Unbuffered, that wire read the receive gates'
# checks at -3.9 and +0.41 ns on release 2.4's placement, against +9.0 and
# +8.0 ns at their loads after routing, so the design is repaired first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
set back {}
foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
        continue
    }
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ label
    if {[$block findInst clkbuf_node_${label}_drive] eq "NULL"} {
        continue
    }
    set slack Inf
    foreach checked [concat [list $gate] [tohp_gates_below $gate]] {
        set slack [expr {min($slack, [get_property [tohp_pin [$checked findITerm GATE]] slack_max])}]
    }
    if {$slack < $::gate_check_margin} {
        lappend back $gate $slack
    }
}
foreach {gate slack} $back {
    tohp_gate_back $gate
    puts [format "clock tree: %s back at its loads, gating check %.3f ns at its trunk's start" [$gate getName] $slack]
}
puts "clock tree: [expr {[llength $back] / 2}] gates back at their loads"

# -----------------------------------------------------------------------------
# Line port registers
# -----------------------------------------------------------------------------

# Sign-off holds the registers on the line ports' paths within 0.5 ns of
# their clock's mean arrival at every corner. Those of the add port and the
# transmit and drop buses sit near their pads and the clock's entry, on
# short branches: on 4_cts of route-11, before this step, the add port
# registers arrived 0.60 ns, the transmit data registers 0.56 ns and the drop
# registers 0.52 ns before the mean at the slow corner (route-10: 0.533 and
# 0.524 ns on its extraction). Each leaf that clocks such a register more
# than 0.3 ns before the mean gets one more level, a buffer in front of its
# leaf buffer, until it comes within 0.3 ns: the branch is lengthened by
# structure, as the other branches are deep by theirs. The synchronised and
# asynchronous ports (host, alarms, loss of signal) are not timed against
# the clock and are left alone.
set ::line_ports     {rx_data* add_data* add_spe add_j1 drop_data* drop_spe drop_j1 tx_data*}
set ::port_skew_goal 0.3
set ::port_level     sg13g2_buf_4

proc tohp_port_registers_timed {} {
    set registers [dict create]
    foreach pattern $::line_ports {
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] eq "input"} {
                set pins [get_fanout -from $port -endpoints_only -flat]
            } else {
                set pins [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $pins {
                set cell [lindex [get_cells -quiet -of_objects $pin] 0]
                if {$cell eq ""} {
                    continue
                }
                set inst [sta::sta_to_db_inst $cell]
                if {$inst ne "NULL"} {
                    dict set registers [$inst getName] $inst
                }
            }
        }
    }
    return [dict values $registers]
}

proc tohp_balance_ports {} {
    set block [ord::get_db_block]
    set means [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^u_pad_(core|rx|add)_clk\.} [$inst getName]]} {
            continue
        }
        set sinks {}
        foreach load [tohp_input_loads [[$inst findITerm p2c] getNet]] {
            lappend sinks {*}[tohp_sinks_below $load]
        }
        dict set means [$inst getName] [tohp_mean_arrival $sinks]
    }
    set late [dict create]
    foreach inst [tohp_port_registers_timed] {
        set name [$inst getName]
        if {[$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set pad [clock_pad_of $net]
        if {![dict exists $means $pad]} {
            continue
        }
        set early [expr {[dict get $means $pad] - [get_property [tohp_pin [$inst findITerm CLK]] arrival_max_rise]}]
        if {$early <= $::port_skew_goal} {
            continue
        }
        set key [$net getName]
        if {![dict exists $late $key] || [lindex [dict get $late $key] 0] < $early} {
            dict set late $key [list $early $name]
        }
    }
    set added 0
    dict for {key entry} $late {
        lassign $entry early name
        set driver [tohp_net_driver [$block findNet $key]]
        if {$driver eq "NULL" || ![tohp_is_clock_buffer [$driver getInst]]} {
            puts [format "clock tree: port register %s %.3f ns early, leaf %s has no buffer to lengthen" $name $early $key]
            continue
        }
        set leaf [$driver getInst]
        set buffer_name clkbuf_port_[incr ::tohp_port_levels]
        set buffer [insert_buffer -buffer_cell $::port_level -load_pins [tohp_pin [$leaf findITerm A]] \
            -location [tohp_location $leaf] -buffer_name $buffer_name -net_name ${buffer_name}_net]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        puts [format "clock tree: port register %s %.3f ns before the mean, %s in front of %s" \
            $name $early $buffer_name [$leaf getName]]
        incr added
    }
    return $added
}
set ::tohp_port_levels 0

set_propagated_clock [all_clocks]
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    if {[tohp_balance_ports] == 0} {
        break
    }
}
puts "clock tree: $::tohp_port_levels levels added in front of line port register leaves"

# -----------------------------------------------------------------------------
# Branch latency
# -----------------------------------------------------------------------------

# Mean slow-corner arrival below each root gate, for the record. The
# branches are balanced by the depth of their trees, not by delay cells.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set clock_pads {}
foreach inst [$block getInsts] {
    if {[regexp {^u_pad_(core|rx|add)_clk\.} [$inst getName]]} {
        lappend clock_pads $inst
    }
}
foreach pad $clock_pads {
    foreach gate [$block getInsts] {
        if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]
            || [clock_pad_of [[$gate findITerm CLK] getNet]] ne [$pad getName]} {
            continue
        }
        set sinks [tohp_sinks_below [$gate findITerm CLK]]
        if {[llength $sinks] <= $::root_gate_sinks} {
            continue
        }
        puts [format "clock tree: %-48s %5d sinks mean %.3f ns" [$gate getName] [llength $sinks] \
            [tohp_mean_arrival $sinks]]
    }
}

# -----------------------------------------------------------------------------
# Forwarded clocks
# -----------------------------------------------------------------------------

# Delay cells in front of each forwarded data pad. Clock and data leave the
# same leaf, so the data path has clock-to-output and these cells over the
# clock path. Six cells give about 1.6 ns at the fast corner against the
# 1.0 ns hold at the pins and the 0.45 ns by which a data pad falls faster than
# the clock pad rises, and 3.6 ns at the slow corner.
set ::bus_hold_cells 6

# Registers feeding an output pad, through at most three cells
proc tohp_port_registers {pad} {
    set registers {}
    set nets [list [[$pad findITerm c2p] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [tohp_net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
                lappend registers $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return $registers
}

# The forwarded clock leaves beside the leaf that clocks most of its bus's
# output registers, so that clock and data share the tree.
foreach {clock_port data_ports clock_pad} {
    drop_clk {drop_data_* drop_spe drop_j1} u_pad_rx_clk.u_cell
    tx_clk   {tx_data_*}                    u_pad_add_clk.u_cell
} {
    set leaves [dict create]
    foreach pattern $data_ports {
        foreach inst [$block getInsts] {
            if {![string match "u_pad_$pattern.*" [$inst getName]] || [$inst findITerm c2p] eq "NULL"} {
                continue
            }
            foreach register [tohp_port_registers $inst] {
                set net [[$register findITerm CLK] getNet]
                if {[clock_pad_of $net] eq $clock_pad} {
                    dict incr leaves [$net getName]
                }
            }
        }
    }
    if {![dict size $leaves]} {
        error "post_cts: no output register of $clock_port found"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
    set leaf_net [$block findNet $leaf]
    set pad [lindex [lmap inst [$block getInsts] {
        if {[string match "u_pad_$clock_port.*" [$inst getName]] && [$inst findITerm c2p] ne "NULL"} { set inst } else { continue }
    }] 0]
    set iterm [$pad findITerm c2p]
    set old [$iterm getNet]
    $iterm disconnect

    # A buffer beside the leaf's own drives the pad, so that the wire to the
    # pad stays off the registers' clock pins.
    set leaf_buffer [[tohp_net_driver $leaf_net] getInst]
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] forward_$clock_port]
    set twin_net [odb::dbNet_create $block forward_${clock_port}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    $iterm connect $twin_net
    set box [$leaf_buffer getBBox]
    $twin setLocation [$box xMin] [$box yMin]
    $twin setPlacementStatus PLACED

    # A full branch gets one more level for all its leaves, the pad's too.
    set above [[$leaf_buffer findITerm A] getNet]
    if {[llength [tohp_input_loads $above]] > 8} {
        tohp_split_loads $above [[ord::get_db] findMaster sg13g2_buf_8] [tohp_input_loads $above] 8 clksplit
    }
    tohp_remove_dead_buffers $old
    estimate_parasitics -placement
    puts "clock tree: $clock_port forwarded from leaf $leaf ([dict get $leaves $leaf] of [tcl::mathop::+ {*}[dict values $leaves]] registers)"

    # Bus hold at the pins needs 1 ns after the forwarded edge, and clock and
    # data leave the same leaf, so each data pad gets a fixed delay.
    foreach pattern $data_ports {
        foreach inst [$block getInsts] {
            if {![string match "u_pad_$pattern.*" [$inst getName]] || [$inst findITerm c2p] eq "NULL"} {
                continue
            }
            regsub -all {[^A-Za-z0-9]+} [$inst getName] _ label
            tohp_delay_chain [$inst findITerm c2p] [lrepeat $::bus_hold_cells sg13g2_dlygate4sd3_1] holddelay_$label
        }
    }
}

# -----------------------------------------------------------------------------
# Constraints after the tree and repair
# -----------------------------------------------------------------------------

# Supplies of the cells inserted above. global_connect passes over cells
# that are held, so each is released for it and held again.
foreach buffer $::tohp_inserted {
    unset_dont_touch $buffer
}
global_connect
foreach buffer $::tohp_inserted {
    set_dont_touch $buffer
}

set ::clock_tree_built 1
read_sdc $::env(TOHP_SDC)
estimate_parasitics -placement

report_clock_latency -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -----------------------------------------------------------------------------
# clock_gates.tcl : planned clock tree: gates, branches, taps, trunks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_procs.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Root gates split by sink cluster
# -----------------------------------------------------------------------------

# A root gate whose farthest load lies more than this from the centre of its
# loads would drive a long gated trunk, so its loads are cut in two across
# the longer side where the two parts are tightest, and each part gets its
# own copy of the gate. The transmit domain is split (its add port sits by the
# east pads, 1.5 mm from its framer in the south band). The processor, at
# 1.38 mm, stays whole: split at 1.0 mm, its two halves lost 90 ps of setup
# on the paths between them to on-chip variation past their common trunk.
set ::trunk_reach 1500.0

proc tohp_groups {points} {
    if {[tohp_reach $points] <= $::trunk_reach} {
        return [list $points]
    }
    lassign [tohp_cut $points] first second
    if {[llength $first] < 16 || [llength $second] < 16} {
        return [list $points]
    }
    return [concat [tohp_groups $first] [tohp_groups $second]]
}

foreach {gate pad} [tohp_root_gates] {
    set out [[$gate findITerm GCLK] getNet]
    set points [lmap iterm [tohp_input_loads $out] {tohp_point $iterm}]
    set groups [tohp_groups $points]
    if {[llength $groups] == 1} {
        continue
    }
    set copy 0
    foreach group [lrange $groups 1 end] {
        incr copy
        set name [$gate getName]_$copy
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setPlacementStatus PLACED
    }
    puts [format "clock_gates: %s split into %d by sink cluster (%s loads)" [$gate getName] \
        [llength $groups] [join [lmap group $groups {llength $group}] ", "]]
}

# -----------------------------------------------------------------------------
# Tree cells
# -----------------------------------------------------------------------------

# Sizes come from the clock pin slew target of 150 ps at the typical corner,
# kept to 120 ps at the placement estimate (0.264 fF/um, a sink pin about
# 3 fF, a buffer input 4 to 17 fF). The load that keeps each cell's output
# slew there: buf_4 100 fF, buf_8 200 fF, buf_16 400 fF. Inner nodes drive
# further buffers and set the latency, so they keep 80 ps: buf_4 60 fF,
# buf_8 130 fF, buf_16 270 fF. A leaf drives at most 8 sinks (the library's
# fanout limit) within 400 um of wire span.
set ::leaf_loads     {sg13g2_buf_4 100.0 sg13g2_buf_8 200.0 sg13g2_buf_16 400.0}
set ::node_loads     {sg13g2_buf_4 60.0 sg13g2_buf_8 130.0 sg13g2_buf_16 270.0}
set ::fanout         8
set ::leaf_span      400.0
set ::sink_cap       3.0
set ::input_cap      8.0
set ::wire_cap       0.264
set ::repeater_pitch 700.0
set ::trunk_cell     sg13g2_buf_16

proc tohp_load {pins pin_cap span} {
    return [expr {$pins * $pin_cap + 1.2 * $span * $::wire_cap}]
}

# Smallest cell that drives a load of so many pins over this wire span
proc tohp_cell_for {loads pins pin_cap span} {
    set load [tohp_load $pins $pin_cap $span]
    foreach {cell limit} $loads {
        if {$load <= $limit} {
            return $cell
        }
    }
    return $cell
}

# Input capacitance of the loads, in fF, from Liberty: a clock gate's clock
# pin takes 5.8 fF at the typical corner, twice a flop's 3.2, which the
# slew estimate must see where a leaf drives eight gates (the scheduler
# entries' gates read 154 ps at typical on 4_cts of route-11).
proc tohp_sink_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::tohp_pin_caps($key)]} {
        set cap 0.0
        foreach lib_pin [get_lib_pins -quiet $key] {
            set cap [expr {max($cap, 1000.0 * [get_property $lib_pin capacitance])}]
        }
        set ::tohp_pin_caps($key) [expr {$cap > 0.0 ? $cap : $::sink_cap}]
    }
    return $::tohp_pin_caps($key)
}

proc tohp_points_cap {points} {
    set sum 0.0
    foreach point $points {
        set sum [expr {$sum + [tohp_sink_cap [lindex $point 2]]}]
    }
    return $sum
}

# SRAM outlines. A leaf whose sinks lie on two sides of an SRAM has its wire
# routed round it: in route-11, leaves of scheduler entries with sinks above
# and below rf1 (703 um wide) gave the registers up to 808 ps of clock slew
# at the slow corner on the extraction, and route-10 565 ps at typical.
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                                    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
}

# The channel between two SRAMs side by side less than 50 um apart (imem1
# and rf1, imem0 and rf0: 30 um, lined with both SRAMs' pins) counts as an
# SRAM too: in route-13, leaves of scheduler entries 19 and 63 with sinks
# above the rf1 row and one sink below it, reached through that channel or
# round rf1, gave registers 206 and 271 ps of clock slew at typical.
set ::macro_channel 50.0
set ::obstacle_boxes $::macro_boxes
foreach first $::macro_boxes {
    foreach second $::macro_boxes {
        lassign $first ax0 ay0 ax1 ay1
        lassign $second bx0 by0 bx1 by1
        set gap_x [expr {$bx0 - $ax1}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$gap_x > 0 && $gap_x < $::macro_channel && $overlap_y > 0} {
            lappend ::obstacle_boxes [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        }
        set gap_y [expr {$by0 - $ay1}]
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        if {$gap_y > 0 && $gap_y < $::macro_channel && $overlap_x > 0} {
            lappend ::obstacle_boxes [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        }
    }
}

# Whether a straight run between two points crosses the inside of a box
proc tohp_run_crosses {x0 y0 x1 y1 box} {
    lassign $box bx0 by0 bx1 by1
    return [expr {max($x0, $x1) > $bx0 + 1.0 && min($x0, $x1) < $bx1 - 1.0
                  && max($y0, $y1) > $by0 + 1.0 && min($y0, $y1) < $by1 - 1.0}]
}

# Whether both L-shaped routes between two points cross an SRAM or a
# channel between two, so that the wire must go round
proc tohp_blocked {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    set x_first 0
    set y_first 0
    foreach box $::obstacle_boxes {
        if {[tohp_run_crosses $x0 $y0 $x1 $y0 $box] || [tohp_run_crosses $x1 $y0 $x1 $y1 $box]} {
            set x_first 1
        }
        if {[tohp_run_crosses $x0 $y0 $x0 $y1 $box] || [tohp_run_crosses $x0 $y1 $x1 $y1 $box]} {
            set y_first 1
        }
    }
    return [expr {$x_first && $y_first}]
}

# Whether some two of these points can only be joined round an SRAM
proc tohp_across_macro {points} {
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[tohp_blocked [lindex $points $i] [lindex $points $j]]} {
                return 1
            }
        }
    }
    return 0
}

# Smallest cell that drives the pins of these points over this wire span,
# none for sinks that only a wire round an SRAM joins
proc tohp_leaf_cell {points span} {
    if {[llength $points] > 1 && [tohp_across_macro $points]} {
        return ""
    }
    set load [expr {[tohp_points_cap $points] + 1.2 * $span * $::wire_cap}]
    foreach {cell limit} $::leaf_loads {
        if {$load <= $limit} {
            return $cell
        }
    }
    return ""
}

# Whether these sinks cannot share one leaf
proc tohp_leaf_misfit {points} {
    if {[tohp_span $points] > $::leaf_span} {
        return 1
    }
    return [expr {[llength $points] > 1 && [tohp_across_macro $points]}]
}

# A tree cell's site: the centre of its loads, or, where that centre lies on
# an SRAM, the load nearest to it. The legaliser moves a cell off an SRAM to
# the nearest row, which can be on the far side from its loads: in route-12,
# leaves of scheduler entries with their centre on an SRAM corner gave seven
# registers 324 ps of clock slew at typical on the extraction.
set ::macro_margin 2.0

proc tohp_on_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - $::macro_margin && $x < $bx1 + $::macro_margin
            && $y > $by0 - $::macro_margin && $y < $by1 + $::macro_margin} {
            return 1
        }
    }
    return 0
}

proc tohp_site {points} {
    lassign [tohp_centre $points] cx cy
    if {![tohp_on_macro $cx $cy]} {
        return [list $cx $cy]
    }
    set best Inf
    foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best && ![tohp_on_macro $x $y]} {
            set best $distance
            set site [list $x $y]
        }
    }
    if {$best == Inf} {
        return [list $cx $cy]
    }
    incr ::tohp_moved_off_macro
    return $site
}
set ::tohp_moved_off_macro 0

# Repeaters along the path from one point to another, x first
proc tohp_drive {input from to prefix} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int($length / $::repeater_pitch)}]
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1)}]
        if {$along <= abs($x1 - $x0)} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set rest [expr {$along - abs($x1 - $x0)}]
            set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
        }
        set input [tohp_add_buffer $::trunk_cell ${prefix}_r$index $input $x $y]
    }
    return $input
}

# Cut into parts of even count across the longer side, so that every branch
# below a node has the same depth
proc tohp_even_parts {points count} {
    if {$count <= 1 || [llength $points] < 2} {
        return [list $points]
    }
    set sorted [lsort -real -index [tohp_long_axis $points] $points]
    set first [expr {$count / 2}]
    set cut [expr {max(1, round([llength $sorted] * double($first) / $count))}]
    return [concat [tohp_even_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [tohp_even_parts [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Parts below one node: as few as keep the tree at its least depth for the
# fanout, and the widest leaves split once more while the fanout allows.
proc tohp_node_parts {points} {
    set capacity $::fanout
    while {$capacity * $::fanout < [llength $points]} {
        set capacity [expr {$capacity * $::fanout}]
    }
    set parts [tohp_even_parts $points [expr {([llength $points] + $capacity - 1) / $capacity}]]
    if {$capacity > $::fanout} {
        return $parts
    }
    set result {}
    set spare [expr {$::fanout - [llength $parts]}]
    foreach part [lsort -command {apply {{a b} {expr {[tohp_span $b] > [tohp_span $a] ? 1 : -1}}}} $parts] {
        if {$spare > 0 && [tohp_span $part] > $::leaf_span && [llength $part] > 1} {
            lappend result {*}[tohp_even_parts $part 2]
            incr spare -1
        } else {
            lappend result $part
        }
    }
    return $result
}

# One tree node at the centre of its sinks, driven from a point upstream
proc tohp_node {input from points prefix} {
    set centre [tohp_site $points]
    set input [tohp_drive $input $from $centre $prefix]
    set span [tohp_span [concat $points [list $centre]]]
    set cell [tohp_leaf_cell $points $span]
    if {[llength $points] <= $::fanout && $cell ne ""} {
        set net [tohp_add_buffer $cell $prefix $input {*}$centre]
        foreach point $points {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        return
    }
    if {[llength $points] <= $::fanout} {
        # Sinks too far apart for one leaf, or on two sides of an SRAM, are
        # cut into leaves below this node at once. Cut in two a level at a
        # time, a lone SRAM clock pin went three levels deeper than the
        # registers beside it (dmem0 in route-17, 0.86 ns late against its
        # read data's capture registers).
        set parts [tohp_cut_until $points tohp_leaf_misfit 0]
        if {[llength $parts] < 2} {
            set parts [tohp_even_parts $points 2]
        }
    } else {
        set parts [tohp_node_parts $points]
    }
    if {[llength $parts] > $::fanout} {
        error "clock_gates: $prefix needs [llength $parts] branches"
    }
    set centres [lmap part $parts {tohp_centre $part}]
    set cell [tohp_cell_for $::node_loads [llength $parts] $::input_cap [tohp_span [concat $centres [list $centre]]]]
    # a branch that only a wire round an SRAM reaches gets the largest cell
    foreach part_centre $centres {
        if {[tohp_blocked $centre $part_centre]} {
            set cell $::trunk_cell
        }
    }
    set net [tohp_add_buffer $cell $prefix $input {*}$centre]
    set index 0
    foreach part $parts {
        tohp_node $net $centre $part ${prefix}_b$index
        incr index
    }
}

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# Every gate sits at the centre of its loads, inner gates first, and drives
# one buffer beside it, since its cell keeps the slew target only up to about
# 27 fF. That buffer is the root of a tree whose nodes sit at the centres of
# even parts of the sinks, so a gate of so many sinks gets the same depth
# wherever they lie. A scheduler entry's 22 registers, spread over 500 um,
# get three or four leaves, where the tree builder gave each entry about ten
# buffers and two dummy loads.
proc tohp_gate_depth {inst} {
    set depth 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [tohp_net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set above [$driver getInst]
        if {[string match sg13g2_slgcp* [[$above getMaster] getName]]} {
            incr depth
            set net [[$above findITerm CLK] getNet]
        } elseif {[tohp_is_clock_buffer $above]} {
            set net [[$above findITerm A] getNet]
        } else {
            break
        }
    }
    return $depth
}

# Point at the core edge in front of a clock pad, where its trunk starts
proc tohp_pad_edge {pad} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$pad getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2)) / 1000.0}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2)) / 1000.0}]
    return [list $x $y]
}

# The clock pad whose net, through buffers alone, reaches a gate's clock
# pin; empty for a gate behind another gate
proc tohp_trunk_pad {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [tohp_net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^u_pad_(core|rx|add)_clk\.} [$inst getName]]} {
            return $inst
        }
        if {![tohp_is_clock_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# A gate on a pad's trunk sits at the trunk's start, by the core edge in
# front of the pad, and a trunk buffer beside it drives the wire to its
# loads, with repeaters on the way. In standby, when the gate is off, that
# wire stops with the branch; placed at its loads, the gate left the whole
# trunk up to it running (1.04 mW of trunk buffers at standby on 4_cts of
# route-11, a third of the standby standard-cell power). The branch keeps
# its depth below the buffer at the loads' centre.
#
# At the trunk's start the gate's clock comes about 1.8 ns before that of
# the registers that launch its enable, and the enable must come back to the
# pad. A gate moves there only where its gating check, and that of every
# gate below it, has at least 6 ns with ideal clocks on the placement: on
# route-11's placement, the gates with less (processor, scheduler table,
# event and select, fabric, copy, four register gates, host port) read -3.8
# to -0.4 ns at the start, while those kept from 6.0 ns up met. The others
# stay at their loads and the trunk reaches them.
set ::start_gate_margin 6.0

proc tohp_ideal_gate_slack {gate} {
    set slack Inf
    foreach checked [concat [list $gate] [tohp_gates_below $gate]] {
        set slack [expr {min($slack, [get_property [tohp_pin [$checked findITerm GATE]] slack_max])}]
    }
    return $slack
}
estimate_parasitics -placement

set gates {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend gates [list [tohp_gate_depth $inst] $inst]
    }
}
set cells [llength [$block getInsts]]
set at_trunk 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
    set gate [lindex $entry 1]
    set out [[$gate findITerm GCLK] getNet]
    set points [lmap iterm [tohp_input_loads $out] {tohp_point $iterm}]
    if {![llength $points]} {
        continue
    }
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ label
    set pad [tohp_trunk_pad $gate]
    if {$pad ne "" && [tohp_ideal_gate_slack $gate] >= $::start_gate_margin} {
        lassign [tohp_pad_edge $pad] x y
        $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $gate setPlacementStatus PLACED
        set drive [tohp_add_buffer $::trunk_cell clkbuf_node_${label}_drive $out $x $y]
        tohp_node $drive [list $x $y] $points clkbuf_node_$label
        incr at_trunk
        continue
    }
    lassign [tohp_site $points] x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    tohp_node $out [list $x $y] $points clkbuf_node_$label
}
puts "clock_gates: [llength $gates] gates, $at_trunk of them at their trunk's start and the rest at their loads,\
    [expr {[llength [$block getInsts]] - $cells}] buffers below them"

# -----------------------------------------------------------------------------
# Register taps
# -----------------------------------------------------------------------------

# The registers and macros that a clock pad reaches without a gate are cut
# into groups of at most 400 um reach, and each group gets a tree of the
# kind built below the gates, whose root, the tap, enters the trunk like a
# gate. The tree builder gave the 214 registers and macros of route-11's
# taps 68 buffers, 0.90 mW at standby, where leaves of 8 sinks need about 30
# (4_cts of route-11).
set ::tap_reach 400.0

set clock_pads {}
foreach inst [$block getInsts] {
    if {[regexp {^u_pad_(core|rx|add)_clk\.} [$inst getName]]} {
        lappend clock_pads $inst
    }
}

foreach pad $clock_pads {
    set net [[$pad findITerm p2c] getNet]
    set points {}
    foreach iterm [tohp_input_loads $net] {
        if {![string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
            lappend points [tohp_point $iterm]
        }
    }
    if {![llength $points]} {
        continue
    }
    regsub -all {[^A-Za-z0-9]+} [$pad getName] _ label
    set index 0
    foreach group [tohp_cut_until $points tohp_reach $::tap_reach] {
        lassign [tohp_site $group] x y
        tohp_node $net [list $x $y] $group clkbuf_tap_${label}_$index
        incr index
    }
    puts "clock_gates: [llength $points] registers and macros on [$pad getName] behind $index taps"
}

# -----------------------------------------------------------------------------
# Trunks from the pads
# -----------------------------------------------------------------------------

# Each clock pad drives one buffer at the core edge in front of it. From there
# the trunk cuts the gates and taps into at most 4 groups at the edge and 8
# further in, with a trunk buffer at the centre of each group, so that every
# branch runs straight from the pad towards its loads. A run longer than the
# repeater pitch gets repeaters along its path: a buf_16 drives 700 um of
# trunk (about 185 fF) and the next buffer within the inner nodes' slew.
set ::edge_fanout 4

# A trunk node is sized from its load like the tree's inner nodes: the
# inputs below it (a buf_16's 17 fF each, the largest) and the wire up to
# each branch's first repeater. With a buf_16 at every node, nodes with two
# short branches drew 17 uW each at standby; sized, the standby estimate at
# the tree stage fell from 2.590 to 2.489 mW on route-13's placement.
proc tohp_trunk_cell {centre points} {
    set load 0.0
    foreach child [tohp_split $points $::fanout] {
        set end [expr {[llength $child] == 1 ? [lrange [lindex $child 0] 0 1] : [tohp_site $child]}]
        set run [expr {abs([lindex $end 0] - [lindex $centre 0]) + abs([lindex $end 1] - [lindex $centre 1])}]
        if {$run > $::repeater_pitch} {
            set run [expr {$run / (int($run / $::repeater_pitch) + 1)}]
        }
        set load [expr {$load + 17.0 + 1.2 * $::wire_cap * $run}]
    }
    foreach {cell limit} $::node_loads {
        if {$load <= $limit} {
            return $cell
        }
    }
    return $::trunk_cell
}

proc tohp_trunk {input from points count prefix} {
    set index 0
    foreach part [tohp_split $points $count] {
        if {[llength $part] == 1} {
            lassign [lindex $part 0] x y iterm
            set net [tohp_drive $input $from [list $x $y] ${prefix}_b$index]
            $iterm disconnect
            $iterm connect $net
        } else {
            set centre [tohp_site $part]
            set node [tohp_add_buffer [tohp_trunk_cell $centre $part] ${prefix}_b$index \
                [tohp_drive $input $from $centre ${prefix}_b$index] {*}$centre]
            tohp_trunk $node $centre $part $::fanout ${prefix}_b$index
        }
        incr index
    }
}

proc tohp_split {points count} {
    set parts [list $points]
    while {[llength $parts] < $count} {
        set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
        set largest [lindex $parts 0]
        if {[llength $largest] < 2} {
            break
        }
        set parts [concat [tohp_cut $largest] [lrange $parts 1 end]]
    }
    return $parts
}

foreach pad $clock_pads {
    set net [[$pad findITerm p2c] getNet]
    set points [lmap iterm [tohp_input_loads $net] {tohp_point $iterm}]
    lassign [tohp_pad_edge $pad] x y
    regsub -all {[^A-Za-z0-9]+} [$pad getName] _ label
    set edge [tohp_add_buffer $::trunk_cell clkbuf_trunk_${label} $net $x $y]
    foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $edge
    }
    set cells [llength [$block getInsts]]
    tohp_trunk $edge [list $x $y] $points $::edge_fanout clkbuf_trunk_${label}
    puts "clock_gates: [$pad getName] trunk of [expr {[llength [$block getInsts]] - $cells + 1}] buffers to [llength $points] gates and taps"
}

# -----------------------------------------------------------------------------
# Tree builder
# -----------------------------------------------------------------------------

# Every clock net now has its buffers, down to leaves of at most 8 sinks, so
# the flow's call of the tree builder, which follows this hook, is replaced
# by a note. Given no nets, the builder would buffer the trunks again.
puts "clock_gates: $::tohp_moved_off_macro tree cells and gates sited at a load, their loads' centre on an SRAM"
rename ::clock_tree_synthesis ::tohp_tree_builder_unused
proc ::clock_tree_synthesis {args} {
    puts "clock_gates: every clock net was built by the hook, the tree builder is not run"
}

source [file join [file dirname [info script]] scan_inputs.tcl]

detailed_placement

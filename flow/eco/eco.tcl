# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database with extracted parasitics
# -----------------------------------------------------------------------------
#
# The flow repairs against wire estimates, which read long nets light before
# global routing and short nets heavy after it (runs/corr-02.rst). Sourced by
# the detailed-route hook after the antenna rounds (TOHP_ROUTE_ECO), this
# stage writes a copy of the routed database and checks it in a process of
# its own on sign-off's extraction (check.tcl), because extracting here would
# drop the router's patches. When setup, hold or a slew or capacitance limit
# at a core pin misses, a round reads the copy's parasitics, sizes up the
# driver of each listed miss, repairs setup and hold, places the new and
# resized cells with the others held, routes the change in this session and
# checks the copy again.
#
# Run alone on ECO_INPUT (make flow-eco), the stage extracts in its own
# session and repairs design rules too, but the router there takes the routed
# nets as fresh work and does not end in useful time (runs/eco-01.rst).
# ECO_INPUT and ECO_OUTPUT name databases in the results folder. ECO_ROUNDS
# (default 1) repeats the round while setup misses or hold reads under
# TOHP_ECO_HOLD_TARGET (default 0) on the copy's extraction.

# Sourced by the flow's detailed-route hook, the stage runs in the router's
# own session (::all_args holds the router's arguments there); run alone, it
# loads ECO_INPUT.
set ::eco_in_session [info exists ::all_args]
set ::eco_script [info script]
if {!$::eco_in_session} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(ECO_INPUT) 5_route.sdc
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set ::spef_dir $::env(RESULTS_DIR)

source [file join [file dirname [info script]] extract.tcl]

proc tohp_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    puts "eco: $label setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
}

# Places, masters and nets of every instance, to find what a round changed
proc tohp_snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    }
    return $state
}

# Sorted pin names of every signal net
proc tohp_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Signal nets on a pin of an SRAM or a pad. Read back from the database in a
# new session, the router turns some of their wires, which end on these
# off-track pins, into segments that are not orthogonal and stops (DRT-1010,
# 33 nets on route-02's database), so the stage routes them all again.
proc tohp_block_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set type [[$inst getMaster] getType]
        if {![string match BLOCK* $type] && ![string match PAD* $type]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN ANALOG}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# Signal nets named by the markers of the router's report
proc tohp_marker_nets {report} {
    set nets [dict create]
    set in [open $report]
    while {[gets $in line] >= 0} {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $name $net
            }
        }
    }
    close $in
    return [dict values $nets]
}

# Wires destroyed and each net reconnected, so that the incremental global
# route gives it new guides; held cells and nets are released for that only.
proc tohp_reroute {nets} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch [lindex $held 0]
        $net setDoNotTouch [lindex $held 1]
    }
}

# Markers in the router's last report; a missing report is an error.
proc tohp_markers {report} {
    if {![file exists $report]} {
        error "eco: no router report $report"
    }
    set in [open $report]
    set count 0
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $in
    return $count
}

# The route stage erases these; values as in flow/config.mk and the flow's
# defaults.
foreach {name value} [list \
        SETUP_SLACK_MARGIN                 $::env(TOHP_ECO_SETUP_MARGIN) \
        HOLD_SLACK_MARGIN                  $::env(TOHP_ECO_HOLD_MARGIN) \
        TNS_END_PERCENT                    100 \
        CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0 \
        CAP_MARGIN                         $::env(TOHP_ECO_CAP_MARGIN)] {
    if {![info exists ::env($name)]} {
        set ::env($name) $value
    }
}

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(TOHP_LAYERS_TCL)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]

# The session's own parasitics read release 1.1's store_addr to transmit copy
# path 49 ps better than the extraction, which then left +1 ps after one
# round. A round therefore follows whenever the written copy, read on
# sign-off's extraction, holds less than the target.
set hold_target [expr {[info exists ::env(TOHP_ECO_HOLD_TARGET)] ? $::env(TOHP_ECO_HOLD_TARGET) : 0.0}]
set setup_target [expr {[info exists ::env(TOHP_ECO_SETUP_TARGET)] ? $::env(TOHP_ECO_SETUP_TARGET) : 0.0}]
if {$::eco_in_session} {
    set drt_args $::all_args
} else {
    set drt_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1]
}
set drc_report [lindex $drt_args [expr {[lsearch -exact $drt_args -output_drc] + 1}]]

# Extraction drops the router's patches from the database, which the route
# stage writes after this hook (9,593 minimum-area markers in route-06). In
# the router's session the database is therefore extracted only as a written
# copy, in a process of its own (flow/eco/check.tcl), and a repair round reads
# that process's parasitics. A round runs on a setup or hold miss, or on a
# slew, capacitance or fanout miss at a core pin (route-06 left two outputs
# over 300 fF with slack met).
proc tohp_check {label keep} {
    set copy 5_2_route_check.odb
    write_db $::env(RESULTS_DIR)/$copy
    set log $::env(LOG_DIR)/5_2_route_check_$label.log
    if {[catch {exec env ECO_CHECK_DB=$copy ECO_CHECK_SDC=5_1_grt.sdc ECO_CHECK_KEEP=$keep \
            openroad -exit -no_init -threads $::env(NUM_CORES) \
            [file join [file dirname $::eco_script] check.tcl] > $log 2>@1} message]} {
        error "eco: check $label failed: $message (see $log)"
    }
    file delete $::env(RESULTS_DIR)/$copy
    set found [regexp -line {^eco check: setup (\S+) hold (\S+) electrical (\d+)$} [exec cat $log] - setup hold electrical]
    if {!$found} {
        error "eco: check $label printed no slack (see $log)"
    }
    puts "eco: $label setup $setup hold $hold, $electrical electrical misses at core pins (written copy, $log)"
    set ::tohp_misses [regexp -all -line -inline {^eco check: electrical miss \(max (?:slew|capacitance)\) (\S+)\s} [exec cat $log]]
    set ::tohp_misses [lmap {- pin} $::tohp_misses {set pin}]
    set ::tohp_hold_misses [regexp -all -line -inline {^eco check: hold miss (\S+) (\S+)$} [exec cat $log]]
    set ::tohp_hold_misses [lmap {- pin slack} $::tohp_hold_misses {list $pin $slack}]
    if {[llength $::tohp_misses] != $electrical} {
        error "eco: check $label listed [llength $::tohp_misses] of $electrical electrical misses (see $log)"
    }
    if {$keep} {
        foreach corner [dict keys $::corner_scale] {
            read_spef -corner $corner [file join $::spef_dir eco_check_$corner.spef]
        }
    }
    return [list $setup $hold $electrical]
}

# Design repair in this session works on wire-load models (EST-0027), not
# on the parasitics read from the copy: in route-08 it passed over four
# outputs at up to 320 fF and put buf_1 fanout buffers on long nets, whose
# slew then reached 1.42 ns. The round therefore sizes up the driver of each
# slew or capacitance miss that the copy's check lists instead, each step
# doubling Liberty's capacitance limit.
proc tohp_upsize {pin_name steps} {
    # register names keep their brackets escaped, bus pins do not
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {[llength $pin] != 1} {
        error "eco: no single pin $pin_name"
    }
    # a buffer given in this round serves its driver and every listed load
    if {[dict exists $::tohp_buffered [get_full_name [get_cells -of_objects $pin]]]} {
        return 0
    }
    if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::tohp_buffered [get_full_name $cell]]} {
        return 0
    }
    set master [get_property $cell ref_name]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || ![regexp {^(sg13g2_\w+)_(\d+)$} $master - base size]} {
        puts "eco: [get_full_name $cell] ($master) left as it is"
        return 0
    }
    set chosen ""
    foreach larger {2 4 8 16} {
        if {$larger > $size && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
            set chosen ${base}_$larger
            if {[incr steps -1] == 0} {
                break
            }
        }
    }
    if {$chosen eq "" && [string match sg13g2_buf_* $master]} {
        # a buffer is not followed by another: route-13's first round put a
        # buf_8 after a buf_16 that it had just sized up for another pin of
        # the same net
        puts "eco: [get_full_name $cell] ($master) has no larger size"
        return 0
    }
    if {$chosen eq ""} {
        return [tohp_buffer_driver $pin $master]
    }
    replace_cell $cell $chosen
    puts "eco: [get_full_name $cell] $master -> $chosen for $pin_name"
    return 1
}

# A driver with no larger size gets a buffer beside it that takes all its
# loads. In route-13 an o21ai_1 above rf1 drove an inverter 300 um below it,
# whose wire the router took round the SRAM: 2.79 ns of slew at the slow
# corner against Liberty's 2.51.
proc tohp_buffer_driver {pin master} {
    set net [get_nets -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
        puts "eco: [get_full_name $pin] ($master) has no larger size and no loads to buffer"
        return 0
    }
    set name tohp_slew_[incr ::tohp_slew_count]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -load_pins $loads \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name $name -net_name ${name}_net
    dict set ::tohp_buffered [get_full_name [get_cells -of_objects $pin]] 1
    foreach load $loads {
        dict set ::tohp_buffered [get_full_name [get_cells -of_objects $load]] 1
    }
    puts "eco: buffer ${name}* (sg13g2_buf_8) after [get_full_name $pin] ($master has no larger size), [llength $loads] loads"
    return 1
}
set ::tohp_slew_count 0

# The session's own parasitics read some hold paths 35 to 70 ps better than
# the extraction (route-09's store_addr path, route-10's dmem1 A_DIN pins),
# so repair_timing passes over them. Each endpoint that the copy's check
# lists under the target gets a delay cell in front of it, when its setup
# slack leaves room for one.
proc tohp_hold_delays {misses} {
    set added 0
    foreach miss $misses {
        lassign $miss pin_name slack
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
        }
        if {[llength $pin] != 1} {
            puts "eco: hold miss $pin_name not found"
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < 0.5} {
            puts "eco: hold miss $pin_name ($slack ns) left, setup slack $setup ns"
            continue
        }
        set net [get_nets -of_objects $pin]
        set name tohp_hold_[incr ::tohp_hold_count]
        set box [[sta::sta_to_db_pin $pin] getBBox]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name $net] -load_pins $pin \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
            -buffer_name $name -net_name ${name}_net
        puts "eco: $name before $pin_name ($slack ns)"
        incr added
    }
    return $added
}
set ::tohp_hold_count 0
set ::tohp_hold_misses {}

proc tohp_repair_electrical {misses} {
    set ::tohp_buffered [dict create]
    set sized 0
    foreach pin_name [lsort -unique $misses] {
        incr sized [tohp_upsize $pin_name 2]
    }
    return $sized
}

# Drivers of slow transitions on setup paths under the target. In route-20 a
# nand3_1 with no larger size drove a 400 um wire on the processor's abort
# path (1.30 ns, 1.54 ns of slew at the slow corner), which repair_timing
# passed over. Each driver of a pin on such a path whose slew exceeds the
# limit is sized up, or gets a buffer beside it, as for a slew miss.
proc tohp_slow_drivers {target limit} {
    set drivers [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                          -slack_max $target -sort_by_slack] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $limit} {
                continue
            }
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] == 1} {
                dict set drivers [get_full_name $driver] 1
            }
        }
    }
    set sized 0
    foreach name [dict keys $drivers] {
        incr sized [tohp_upsize $name 2]
    }
    return $sized
}

set ::tohp_misses {}
if {$::eco_in_session} {
    lassign [tohp_check before 1] setup hold electrical
    set needed [expr {$setup < $setup_target || $hold < $hold_target || $electrical > 0}]
    if {$needed} {
        tohp_report "before repair"
    }
} else {
    tohp_extract before
    tohp_report "before repair"
    set needed [expr {[sta::worst_slack -max] < $setup_target || [sta::worst_slack -min] < $hold_target}]
}

for {set round 1} {$round <= $rounds} {incr round} {
    if {!$needed} {
        puts "eco: round $round not needed"
        break
    }

    remove_fillers
    set before [tohp_snapshot]
    set pins_before [tohp_net_pins]

    global_route -start_incremental
    if {$::eco_in_session} {
        puts "eco: round $round, [tohp_repair_electrical $::tohp_misses] drivers sized up or buffered"
        puts "eco: round $round, [tohp_slow_drivers $setup_target $::env(TOHP_ECO_SLEW_LIMIT)] drivers of slow transitions sized up or buffered"
    } else {
        repair_design_helper
    }
    repair_timing_helper
    if {$::eco_in_session} {
        puts "eco: round $round, [tohp_hold_delays $::tohp_hold_misses] delay cells for hold"
    }

    # Only the new and the resized cells move in legalisation.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Wires of nets with a new, resized or moved pin are routed again, and
    # those whose pins changed: a removed buffer leaves its loads on the
    # driver's net, whose wire does not reach them.
    set after [tohp_snapshot]
    set pins_after [tohp_net_pins]
    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set nets $name [$block findNet $name]
        }
    }
    set removed 0
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    set destroyed 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    # Nets on SRAM and pad pins: each is reconnected, so that the incremental
    # global route gives it new guides.
    set block_nets [expr {$::eco_in_session ? {} : [lmap net [tohp_block_nets] {
        if {[$net getWire] eq "NULL"} { continue } else { set net }
    }]}]
    tohp_reroute $block_nets
    set block_nets [llength $block_nets]
    puts "eco: round $round, $block_nets nets on SRAM and pad pins to route again"
    puts "eco: round $round, $changed cells new, resized or moved, $removed removed, $destroyed nets to route again"

    # The routed nets count as usage here, so new cells in a full channel
    # (route-13's second round: delay cells at imem0 and imem1 A_DIN[24],
    # between the two SRAMs' pin rows) overflow it, and the step stopped the
    # flow with GRT-0116. The router takes the overflow; its markers are
    # counted below.
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

    # In a new session the router reroutes every net that has guides, and the
    # global route has given guides to all of them (482,919 markers in its
    # first pass on route-02's database, as much work as a whole route). Nets
    # whose wires stay keep no guides, so that only the changed nets are routed.
    set kept 0
    foreach net [expr {$::eco_in_session ? {} : [$block getNets]}] {
        if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
            $net clearGuides
            incr kept
        }
    }
    puts "eco: round $round, guides cleared on $kept nets whose wires stay"

    if {[info exists ::env(ECO_DEBUG_DB)]} {
        write_db $::env(ECO_DEBUG_DB)
    }
    detailed_route {*}$drt_args

    # The repair's own incremental global route meets the congestion that the
    # round's global route allowed, and without -allow_congestion the router
    # then refuses its guides (DRT-0352, route-20's first route stage, after a
    # jumper on one net).
    set antenna_round 0
    while {[check_antennas] && $antenna_round < 3} {
        incr antenna_round
        repair_antennas -iterations 3 -allow_congestion
        detailed_route {*}$drt_args
    }

    # Nets that the router left with markers get new guides and one more try.
    set marked [tohp_marker_nets $drc_report]
    if {[llength $marked]} {
        puts "eco: round $round, [llength $marked] nets with router markers routed again: [lmap net $marked {$net getName}]"
        global_route -start_incremental
        tohp_reroute $marked
        global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${round}_markers.rpt
        detailed_route {*}$drt_args
    }

    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    if {$::eco_in_session} {
        lassign [tohp_check round$round [expr {$round < $rounds}]] setup hold electrical
        set needed [expr {$setup < $setup_target || $hold < $hold_target || $electrical > 0}]
    } else {
        tohp_extract round$round
        tohp_report "after round $round"
        set needed [expr {[sta::worst_slack -max] < $setup_target || [sta::worst_slack -min] < $hold_target}]
    }
}

if {$needed} {
    puts "eco: still short after $rounds rounds: setup or hold under [format %.3f $hold_target] ns, or electrical misses"
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
set markers [tohp_markers $drc_report]
puts "eco: $markers router markers"
# In the router's session the stage ends like the router does, with the
# markers in its report for sign-off to judge; run alone it fails.
if {$markers > 0 && !$::eco_in_session} {
    error "eco: $markers router markers left"
}

foreach tag [glob -nocomplain -directory $::spef_dir eco_*.spef] {
    file delete $tag
}
if {!$::eco_in_session} {
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
}

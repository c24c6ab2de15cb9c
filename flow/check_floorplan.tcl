# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL $message"
}

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

set core        [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[$inst isBlock]} {
        lappend macros $inst
    } elseif {[string match CORE* $type]} {
        lappend cells $inst
    }
}

# -----------------------------------------------------------------------------
# Core size and utilization
# -----------------------------------------------------------------------------

# The clock tree and hold repair come later and add several points, so the
# band around the 52% target is wide.
set utilization_low  47.0
set utilization_high 57.0

if {abs($core_width - $core_height) > 3.78} {
    fail "core is $core_width x $core_height um, not square within one row"
}

set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "utilization %.1f%% of a %.2f x %.2f um core" $utilization $core_width $core_height]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $utilization_low $utilization_high]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# name      orientation  core edges it sits on
set plan {
    imem0   R0  {west north}
    rf0     R0  {north}
    imem1   MX  {west}
    rf1     MX  {}
    dmem0   R0  {east}
    dmem1   MX  {east}
    ohb_tx  MX  {west south}
    ohb_rx  MX  {east south}
}

foreach {name orientation edges} $plan {
    set found [lsearch -all -inline -regexp [lmap inst $macros { $inst getName }] "(^|\[._/\])${name}(\[./\]|\$)"]
    if {[llength $found] != 1} {
        fail "[llength $found] macros named $name"
        continue
    }
    set inst [$block findInst [lindex $found 0]]
    set box  [$inst getBBox]
    set left($name)   [ord::dbu_to_microns [$box xMin]]
    set bottom($name) [ord::dbu_to_microns [$box yMin]]
    set right($name)  [ord::dbu_to_microns [$box xMax]]
    set top($name)    [ord::dbu_to_microns [$box yMax]]

    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], planned $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach edge $edges {
        switch $edge {
            west  { set offset [expr {$left($name) - $core_left}] }
            east  { set offset [expr {$core_right - $right($name)}] }
            south { set offset [expr {$bottom($name) - $core_bottom}] }
            north { set offset [expr {$core_top - $top($name)}] }
        }
        if {abs($offset) > 0.01} {
            fail [format "%s is %.2f um off the %s core edge" $name $offset $edge]
        }
    }
}

# gap           measured                                   least
set gaps {
    pinless_top     {$left(rf0) - $right(imem0)}              30.0
    pinless_bottom  {$left(rf1) - $right(imem1)}              30.0
    pipeline        {$bottom(imem0) - $top(imem1)}            220.0
    east_corridor   {$core_right - $right(rf0)}               200.0
    dmem_channel    {$bottom(dmem0) - $top(dmem1)}            100.0
    dmem_below      {$bottom(imem1) - $top(dmem0)}            0.0
    south_corridor  {$left(ohb_rx) - $right(ohb_tx)}          200.0
}
if {[info exists left(rf0)] && [info exists left(rf1)] && $left(rf0) != $left(rf1)} {
    fail "RF0 and RF1 bit columns are offset by [expr {$left(rf1) - $left(rf0)}] um"
}
foreach {gap measured least} $gaps {
    if {[catch {expr $measured} value]} {
        continue
    }
    if {$value < $least - 0.01} {
        fail [format "%s is %.2f um, at least %.0f um planned" $gap $value $least]
    }
}

# -----------------------------------------------------------------------------
# Channel density
# -----------------------------------------------------------------------------

# cell area over row area
proc density {left bottom right top} {
    set rows 0.0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set width  [expr {min([ord::dbu_to_microns [$box xMax]], $right) - max([ord::dbu_to_microns [$box xMin]], $left)}]
        set height [expr {min([ord::dbu_to_microns [$box yMax]], $top) - max([ord::dbu_to_microns [$box yMin]], $bottom)}]
        if {$width > 0 && $height > 0} {
            set rows [expr {$rows + $width * $height}]
        }
    }
    set used 0.0
    foreach inst $::cells {
        lassign [$inst getLocation] x y
        if {[ord::dbu_to_microns $x] >= $left && [ord::dbu_to_microns $x] < $right && [ord::dbu_to_microns $y] >= $bottom && [ord::dbu_to_microns $y] < $top} {
            set master [$inst getMaster]
            set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    return [expr {$rows > 0 ? 100.0 * $used / $rows : 0.0}]
}

if {[info exists top(imem1)] && [info exists bottom(dmem1)] && [info exists right(ohb_tx)]} {
    puts [format "pipeline channel %.0f%%, data memory channel %.0f%%, south corridor %.0f%%" \
        [density $core_left $top(imem1) $right(rf0) $bottom(imem0)] \
        [density $left(dmem0) $top(dmem1) $core_right $bottom(dmem0)] \
        [density $right(ohb_tx) $core_bottom $left(ohb_rx) $top(ohb_tx)]]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set side_keep_out 15.0
set edge_keep_out 10.0

set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[ord::dbu_to_microns [$box xMax]] > [ord::dbu_to_microns [$keep xMin]] - $side_keep_out + 0.01
            && [ord::dbu_to_microns [$box xMin]] < [ord::dbu_to_microns [$keep xMax]] + $side_keep_out - 0.01
            && [ord::dbu_to_microns [$box yMax]] > [ord::dbu_to_microns [$keep yMin]] - $edge_keep_out + 0.01
            && [ord::dbu_to_microns [$box yMin]] < [ord::dbu_to_microns [$keep yMax]] + $edge_keep_out - 0.01} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells inside a macro keep-out"
}

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < 3} {
    fail "$soft soft blockages, one planned at each of the three channel mouths"
}

# -----------------------------------------------------------------------------
# Pads
# -----------------------------------------------------------------------------

set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc side_of {inst} {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list west $x east [expr {$::die_width - $x}] south $y north [expr {$::die_height - $y}]]
    return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}

set pinout {
    west  {rx_clk rx_data rx_los tx_clk tx_data}
    east  {drop_clk drop_data drop_spe drop_j1 add_clk add_data add_spe add_j1}
    south {core_clk rst_n spi_sclk spi_cs_n spi_mosi spi_miso irq_n alarm_rx alarm_core
           test_mode scan_en bist_mode bist_done bist_fail}
}

set signals 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    incr signals
    set port [$bterm getName]
    set planned ""
    dict for {side names} $pinout {
        if {[regsub {\[\d+\]$} $port {}] in $names} {
            set planned $side
        }
    }
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            lappend pads [$iterm getInst]
        }
    }
    if {[llength $pads] != 1} {
        fail "port $port has [llength $pads] pads"
    } elseif {[side_of [lindex $pads 0]] ne $planned} {
        fail "port $port is on the [side_of [lindex $pads 0]] edge, planned ${planned}"
    }
}
if {$signals != 55} {
    fail "$signals signal ports, the pinout has 55"
}

# edge   VDD VSS IOVDD IOVSS pads
set supply_plan {
    west  1 1 1 1
    east  1 1 1 1
    south 1 1 1 1
    north 2 2 2 2
}
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_Filler* [[$inst getMaster] getName]]} {
        lappend fillers [$inst getBBox]
    }
}
foreach {side vdd vss iovdd iovss} $supply_plan {
    foreach kind {Vdd Vss IOVdd IOVss} planned [list $vdd $vss $iovdd $iovss] {
        set count 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "sg13g2_IOPad$kind" || [side_of $inst] ne $side} {
                continue
            }
            incr count

            # abutting I/O fillers
            set box [$inst getBBox]
            set before 0
            set after  0
            foreach filler $fillers {
                if {$side in {north south}} {
                    set along [expr {[$filler yMin] == [$box yMin]}]
                    set before [expr {$before || ($along && [$filler xMax] == [$box xMin])}]
                    set after  [expr {$after  || ($along && [$filler xMin] == [$box xMax])}]
                } else {
                    set along [expr {[$filler xMin] == [$box xMin]}]
                    set before [expr {$before || ($along && [$filler yMax] == [$box yMin])}]
                    set after  [expr {$after  || ($along && [$filler yMin] == [$box yMax])}]
                }
            }
            if {!($before && $after)} {
                fail "[$inst getName] lacks an I/O filler on one side"
            }
        }
        if {$count != $planned} {
            fail "$count sg13g2_IOPad$kind on the $side edge, planned $planned"
        }
    }
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The spare groups' flops (spare_g05_sdfrbpq_1_1) stay off the chains.
set scan_flops  {}
set spare_flops {}
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [regexp {^spare_g\d+_sdf} [$inst getName]]} {
        lappend spare_flops $inst
    } elseif {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    }
}
puts "[llength $scan_flops] scan flops, [llength $spare_flops] spare flops"
if {![llength $scan_flops]} {
    fail "no scan flops"
}
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}

# clock of chains 0 to 7
set chain_clocks {core_clk core_clk core_clk core_clk core_clk rx_clk rx_clk add_clk}

# Chains of one clock may differ by this many flops.
set length_band 1

proc is_buffer {inst} {
    return [expr {[string match sg13g2_buf* [[$inst getMaster] getName]] && ![string match *u_scan_out* [$inst getName]]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# input pad behind a net, through buffers, inverters and clock gates
proc source_pad {net} {
    set inst [driver_of $net]
    if {$inst eq "NULL"} {
        return ""
    }
    if {[regexp {^u_pad_(\w+)\.u_cell$} [$inst getName] -> pad]} {
        return $pad
    }
    set master [[$inst getMaster] getName]
    foreach {pattern pin} {sg13g2_buf* A sg13g2_inv* A sg13g2_slgcp* CLK sg13g2_lgcp* CLK} {
        if {[string match $pattern $master] && ![string match *u_scan_out* [$inst getName]]} {
            return [source_pad [[$inst findITerm $pin] getNet]]
        }
    }
    return ""
}

# scan inputs and taps fed by a net, through buffers
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {$pin eq "SCD" || [string match *u_scan_out* [$inst getName]]} {
            lappend loads $inst
        } elseif {[is_buffer $inst]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    return $loads
}

set listed [dict create]
if {[catch {open $::env(RESULTS_DIR)/scan_chains.txt} listing]} {
    fail "no chain listing scan_chains.txt"
} else {
    foreach line [split [read $listing] \n] {
        if {[regexp {^(\d+) (\d+) \S+ (\S+)$} $line -> chain position name]} {
            dict lappend listed $chain $name
        }
    }
    close $listing
}

set on_chain [dict create]
set lengths  [dict create]
set chain -1
foreach clock $chain_clocks {
    incr chain
    set pad  [$block findInst "u_pad_rx_data_${chain}.u_cell"]
    set net  [[$pad findITerm p2c] getNet]
    set members {}
    set tap ""
    while {$tap eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain forks or breaks after [llength $members] flops ([llength $loads] scan loads)"
            break
        }
        set inst [lindex $loads 0]
        if {[string match *u_scan_out* [$inst getName]]} {
            set tap [$inst getName]
            break
        }
        if {[dict exists $on_chain [$inst getName]]} {
            fail "chain $chain loops back at [$inst getName]"
            break
        }
        dict set on_chain [$inst getName] $chain
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
    }
    dict set lengths $chain [llength $members]

    if {$tap ne "" && $tap ne "u_core.u_scan_out_${chain}.u_cell"} {
        fail "chain $chain from rx_data\[$chain\] ends at $tap"
    }
    set domains [lsort -unique [lmap inst $members { source_pad [[$inst findITerm CLK] getNet] }]]
    if {$domains ne [list $clock]} {
        fail "chain $chain runs on [join $domains {, }], planned $clock"
    }
    set last [lindex $members end]
    if {$last ne "" && [regexp {\.stage1(\[\d+\])?$} [[[$last findITerm Q] getNet] getName]]} {
        fail "chain $chain ends on a synchronizer first stage"
    }
    if {[dict exists $listed $chain] && [dict get $listed $chain] ne [lmap inst $members { $inst getName }]} {
        fail "chain $chain differs from scan_chains.txt"
    }
}
puts "scan chain lengths [dict values $lengths]"

foreach clock {core_clk rx_clk add_clk} {
    set domain_lengths {}
    foreach chain [lsearch -all $chain_clocks $clock] {
        lappend domain_lengths [dict get $lengths $chain]
    }
    set spread [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths]}]
    if {$spread > $length_band} {
        fail "$clock chains differ by $spread flops, at most $length_band allowed"
    }
}

# scan enable nets, from the pad through any repair buffers
set enable_nets [list [[[$block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]]
for {set i 0} {$i < [llength $enable_nets]} {incr i} {
    foreach iterm [[lindex $enable_nets $i] getITerms] {
        if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
            lappend enable_nets [[[$iterm getInst] findITerm X] getNet]
        }
    }
}

set missing {}
set unenabled {}
foreach inst $scan_flops {
    if {![dict exists $on_chain [$inst getName]]} {
        lappend missing [$inst getName]
    }
    if {[[$inst findITerm SCE] getNet] ni $enable_nets} {
        lappend unenabled [$inst getName]
    }
}
if {[llength $missing]} {
    fail "[llength $missing] scan flops on no chain, first [lindex $missing 0]"
}
if {[llength $unenabled]} {
    fail "[llength $unenabled] scan flops without the scan_en pad on SCE, first [lindex $unenabled 0]"
}

# Spare flops: off the chains, every input on a tie cell, and free of
# do-not-touch, which would stop the tree builder.
foreach inst $spare_flops {
    set name [$inst getName]
    if {[dict exists $on_chain $name]} {
        fail "spare flop $name is on chain [dict get $on_chain $name]"
    }
    if {[$inst isDoNotTouch]} {
        fail "spare flop $name is do-not-touch"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [driver_of [$iterm getNet]]}]
        if {$driver eq "NULL" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            fail "spare flop $name has [[$iterm getMTerm] getName] off a tie cell"
        }
    }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$::env(MIN_ROUTING_LAYER) ni $signal_layers} {
    fail "lowest signal layer $::env(MIN_ROUTING_LAYER), outside Metal1 to Metal5"
}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "highest signal layer $::env(MAX_ROUTING_LAYER), planned Metal5"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"

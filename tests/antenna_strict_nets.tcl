# -----------------------------------------------------------------------------
# antenna_strict_nets.tcl : antenna markers to nets, drivers and pads
# -----------------------------------------------------------------------------

read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set folder $::env(ANTENNA_WORK)

set layer_order {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2 -}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pad_pin {iterm} {
    return [[[$iterm getInst] getMaster] isPad]
}

# -----------------------------------------------------------------------------
# Markers
# -----------------------------------------------------------------------------

set markers {}
set stream [open $::env(ANTENNA_MARKERS)]
gets $stream
while {[gets $stream line] >= 0} {
    lappend markers [split $line "\t"]
}
close $stream

set wanted {}
foreach marker $markers {
    dict set wanted [lindex $marker 6] 1
}
set instances {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $wanted $master]} {
        lassign [$inst getOrigin] x y
        dict set instances "$master $x $y" $inst
    }
}

# -----------------------------------------------------------------------------
# Nets over the ratio
# -----------------------------------------------------------------------------

set nets {}
set unresolved 0
foreach marker $markers {
    lassign $marker rule layer ratio limit x y master origin_x origin_y transform pins
    set net ""
    set gate ""
    set key "$master [expr {round($origin_x * $scale)}] [expr {round($origin_y * $scale)}]"
    if {[dict exists $instances $key]} {
        set inst [dict get $instances $key]
        foreach pin [split $pins ","] {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [[$iterm getNet] getName]
                set gate [pin_name $iterm]
                break
            }
        }
        # A master with one signal input needs no label, in case a cell's
        # layout carries none on the gate's own metal.
        if {$net eq ""} {
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] == 1} {
                set iterm [lindex $inputs 0]
                set net [[$iterm getNet] getName]
                set gate [pin_name $iterm]
            }
        }
    }
    if {$net eq ""} {
        puts "unresolved marker: $rule at ($x, $y) um, cell $master, label $pins"
        incr unresolved
        continue
    }
    dict lappend nets $net [list $rule $layer $ratio $limit $gate]
}

# Sign-off's guidance on this kit (signoff help closing, ihp-sg13g2) lets a
# ratio up to 220 against the limit of 200 stand in the strict deck: a net
# stands while every marker's ratio is at most ANTENNA_TOLERANCE times its
# limit. A marker without a ratio or a limit counts as beyond.
set tolerance [expr {[info exists ::env(ANTENNA_TOLERANCE)] ? $::env(ANTENNA_TOLERANCE) : 1.1}]
if {![string is double -strict $tolerance] || $tolerance < 1.0} {
    puts "antenna tolerance: unreadable factor '$tolerance'"
    exit 1
}
set within 0
set beyond 0

set over [open $folder/nets_over.tsv w]
puts $over "net\tlayer\tratio\tlimit\tworst\tkind\tgates\tdrivers\trules\texcess\tverdict"
set pad_nets 0
set worst_net ""
set worst_ratio 0
foreach net [lsort [dict keys $nets]] {
    set first ""
    set first_ratio "-"
    set first_limit "-"
    set worst 0
    set gates {}
    set rules {}
    set excess 0
    foreach entry [dict get $nets $net] {
        lassign $entry rule layer ratio limit gate
        if {[string is double -strict $ratio] && [string is double -strict $limit] && $limit > 0} {
            if {$excess ne "-" && $ratio / $limit > $excess} { set excess [expr {$ratio / $limit}] }
        } else {
            set excess -
        }
        if {![dict exists $gates $gate] || ($ratio ne "-" && $ratio > [dict get $gates $gate])} {
            dict set gates $gate $ratio
        }
        if {[lsearch -exact $rules $rule] < 0} { lappend rules $rule }
        if {$ratio ne "-" && $ratio > $worst} { set worst $ratio }
        if {$first eq "" || [lsearch $layer_order $layer] < [lsearch $layer_order $first]} {
            set first $layer
            set first_ratio $ratio
            set first_limit $limit
        }
    }
    set drivers {}
    set kind core
    set db_net [$block findNet $net]
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"} {
            lappend drivers [pin_name $iterm]
            if {[pad_pin $iterm]} { set kind pad-to-core }
        } elseif {[$iterm isInputSignal] && [pad_pin $iterm]} {
            set kind core-to-pad
        } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && $kind eq "core"} {
            set kind core-to-macro
        }
    }
    foreach bterm [$db_net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} { lappend drivers "port [$bterm getName]" }
    }
    if {[string match *pad* $kind]} { incr pad_nets }
    if {$worst > $worst_ratio} {
        set worst_ratio $worst
        set worst_net $net
    }
    if {$drivers eq ""} { set drivers - }
    set gate_list {}
    dict for {gate ratio} $gates {
        lappend gate_list "$gate $ratio"
    }
    if {$excess ne "-" && $excess <= $tolerance} {
        set verdict within
        incr within
    } else {
        set verdict beyond
        incr beyond
    }
    if {$excess ne "-"} { set excess [format %.3f $excess] }
    puts $over [join [list $net $first $first_ratio $first_limit $worst $kind [join $gate_list ,] [join $drivers ,] [join $rules ,] $excess $verdict] "\t"]
    puts "over: $net, $worst on $first (limit $first_limit), $kind, gate [join $gate_list {, }], driver [join $drivers {, }], $excess of the limit, $verdict the tolerance"
}
close $over

# -----------------------------------------------------------------------------
# Listed nets
# -----------------------------------------------------------------------------

set listed 0
set missing 0
if {[info exists ::env(ANTENNA_NETS)] && $::env(ANTENNA_NETS) ne ""} {
    set stream [open $::env(ANTENNA_NETS)]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    set report [open $folder/listed_nets.tsv w]
    set pins [open $folder/listed_pins.tsv w]
    puts $report "net\tstate\tgates\twired"
    puts $pins "net\tmaster\tpin"
    foreach name $names {
        set name [string trim $name]
        if {$name eq "" || [string index $name 0] eq "#"} { continue }
        incr listed
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} {
            puts $report "$name\tmissing\t-\t-"
            incr missing
            continue
        }
        set gates 0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr gates
                puts $pins "$name\t[[[$iterm getInst] getMaster] getName]\t[[$iterm getMTerm] getName]"
            }
        }
        set wired [expr {[$db_net getWire] ne "NULL" ? "yes" : "no"}]
        if {[dict exists $nets $name]} {
            set state over
        } elseif {$gates == 0} {
            set state "no gate"
        } else {
            set state below
        }
        puts $report "$name\t$state\t$gates\t$wired"
    }
    close $report
    close $pins
}

puts "antenna nets: markers [llength $markers] over [dict size $nets] pad $pad_nets unresolved $unresolved listed $listed missing $missing"
puts "antenna tolerance: factor $tolerance within $within beyond $beyond"
if {$worst_net ne ""} {
    puts "antenna worst: $worst_net $worst_ratio"
}

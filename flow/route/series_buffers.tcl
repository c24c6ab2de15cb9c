# -----------------------------------------------------------------------------
# series_buffers.tcl : buffers in series taken off setup paths
# -----------------------------------------------------------------------------

# Buffers in series on setup paths under the routed repair's target, each
# the only load of its input net and driving one pin. The tree stage's setup
# repair left 16 of them within 35 um (1.93 ns at the slow corner) on
# route-20's abort path, and the routed repair did not take them out. A run
# of three or more is removed when the hold slack after it exceeds 60% of
# its slow-corner delay (the fast corner's delay is about 40% of it) by
# 100 ps. This runs before global routing, because removing a buffer while
# the global router holds the nets crashes it (GlobalRouter::removeNet).
proc tohp_series_buffers {target} {
    set found [dict create]
    set chains {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                          -slack_max $target -sort_by_slack] {
        set chain {}
        set start_time 0
        set previous 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            set series 0
            if {[llength $cell] == 1 && [string match sg13g2_buf_* [get_property $cell ref_name]]} {
                set in_pin [get_pins -of_objects $cell -filter "direction == input"]
                set in_net [get_nets -of_objects $in_pin]
                set out_net [get_nets -of_objects $pin]
                set in_loads [get_pins -quiet -of_objects $in_net -filter "direction == input"]
                set out_loads [get_pins -quiet -of_objects $out_net -filter "direction == input"]
                set inst [sta::sta_to_db_inst $cell]
                if {[llength $in_loads] == 1 && [llength $out_loads] == 1 && ![$inst isDoNotTouch]} {
                    set series 1
                }
            }
            if {$series} {
                if {![llength $chain]} {
                    set start_time $previous
                }
                lappend chain [list $cell [get_property $point arrival] $pin]
            } else {
                if {[llength $chain] >= 3} {
                    lappend chains [list $chain $start_time]
                }
                set chain {}
            }
            set previous [get_property $point arrival]
        }
    }
    set removed {}
    foreach item $chains {
        lassign $item chain start_time
        lassign [lindex $chain end] - end_time last_pin
        set delay [expr {$end_time - $start_time}]
        set hold [get_property $last_pin slack_min]
        set names [lmap link $chain {get_full_name [lindex $link 0]}]
        if {[dict exists $found [lindex $names 0]]} {
            continue
        }
        foreach name $names {
            dict set found $name 1
        }
        if {$hold < 0.6 * $delay + 0.1} {
            puts "series buffers: [llength $chain] buffers in series after [lindex $names 0] kept, [format %.3f $delay] ns, hold slack [format %.3f $hold] ns"
            continue
        }
        puts "series buffers: [llength $chain] buffers in series removed, [lindex $names 0] to [lindex $names end], [format %.3f $delay] ns, hold slack [format %.3f $hold] ns"
        lappend removed {*}[lmap link $chain {lindex $link 0}]
    }
    return $removed
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set series [tohp_series_buffers $::env(TOHP_ECO_SETUP_TARGET)]
if {[llength $series]} {
    remove_buffers {*}$series
}
puts "series buffers: [llength $series] removed"

# -----------------------------------------------------------------------------
# fill_timing.tcl : every endpoint's slack, one mode and corner
# -----------------------------------------------------------------------------

# The session follows sign-off's own timing script step by step, so that on
# sign-off's SPEF it reads sign-off's slack at every endpoint.

foreach name {FILL_LIBS FILL_ODB FILL_SPEF FILL_SDC FILL_ROOT FILL_MODE FILL_CORNER FILL_ROLE FILL_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "fill_timing: $name not set"
    }
}
foreach file [concat $::env(FILL_LIBS) [list $::env(FILL_ODB) $::env(FILL_SPEF) $::env(FILL_SDC)]] {
    if {![file readable $file]} {
        error "fill_timing: cannot read $file"
    }
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
read_db $::env(FILL_ODB)

set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(FILL_MODE) SIGNOFF_CORNER $::env(FILL_CORNER) SIGNOFF_ROLE $::env(FILL_ROLE)] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $::env(FILL_ROOT)
source $::env(FILL_SDC)
cd $here

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Sign-off reads the parasitics after the SDC, because an SDC that asks for
# an arrival leaves each net's reduced model behind for a later load.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(FILL_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(FILL_SPEF)
sta::set_path_divider /

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

# A net left without parasitics would time as an ideal wire.
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text - unannotated]} {
    error "fill_timing: cannot read report_parasitic_annotation"
}
set out [open $::env(FILL_OUT) w]
puts $out "annotation\tunannotated_drivers\t$unannotated"

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

set_cmd_units -time ns -capacitance fF -resistance kohm

proc ns {seconds} {
    format %.6f [expr {$seconds * 1e9}]
}

proc name {object} {
    if {$object in {NULL {}}} {
        return -
    }
    sta::get_full_name $object
}

# The arrival at a pin is asked for only after the loop over the path ends,
# because that query starts a new search, which frees the path ends.
foreach side {max min} {
    set rows {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        set capture [$end target_clk]
        set launch [sta::get_property $end startpoint_clock]
        set capture_arrival [expr {$capture eq "NULL" ? "-" : [ns [$end target_clk_delay]]}]

        # The path's pins run back from the endpoint, and the launch
        # register's clock pin follows its output.
        set start [sta::get_property $end startpoint]
        set pins [[$end path] pins]
        set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
        if {$launch eq "NULL" || $clock_pin eq $start} {
            set clock_pin ""
        }
        lappend rows [list [$end check_role] [ns [$end slack]] [name [$end pin]] [name $start] \
                          [name $launch] [name $capture] $clock_pin $capture_arrival]
    }

    foreach row $rows {
        lassign $row role slack pin start launch capture clock_pin capture_arrival
        set launch_arrival -
        if {$clock_pin ne ""} {
            set launch_arrival [format %.6f [sta::get_property $clock_pin arrival_${side}_rise]]
        }
        puts $out [join [list endpoint $side $role $slack $pin $start $launch $capture $launch_arrival $capture_arrival] \t]
    }
    puts $out "endpoints\t$side\t[llength $rows]"
    puts $out "worst\t$side\t[ns [sta::worst_slack_cmd $side]]"
}
puts $out "end"
close $out
puts "fill_timing: $::env(FILL_MODE) $::env(FILL_CORNER) setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"

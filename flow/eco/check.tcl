# -----------------------------------------------------------------------------
# check.tcl : slack and electrical misses of a written routed database on its
# extraction
# -----------------------------------------------------------------------------
#
# ECO_CHECK_DB and ECO_CHECK_SDC name the database and its constraints in the
# results folder. With ECO_CHECK_KEEP = 1 the corners' parasitics stay in
# the results folder (eco_check_slow.spef, eco_check_fast.spef) for the
# caller to read.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CHECK_DB) $::env(ECO_CHECK_SDC)
set_propagated_clock [all_clocks]

set ::spef_dir $::env(RESULTS_DIR)
source [file join [file dirname [info script]] extract.tcl]
tohp_extract check
if {![info exists ::env(ECO_CHECK_KEEP)] || $::env(ECO_CHECK_KEEP) ne "1"} {
    foreach spef [glob -nocomplain -directory $::spef_dir eco_check*.spef] {
        file delete $spef
    }
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Slew and capacitance misses. The output pads' own limits lie below any
# board load, which sign-off judges by the pads' tables, so their pins are
# not counted. Fanout is listed but not counted: this count takes in the
# antenna diodes, which sign-off leaves aside (route-06: 15 loads here at
# fanout16081/X, 8 in sign-off).
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
puts $text
set block [ord::get_db_block]
set core 0
set pads 0
set section ""
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line in {"max slew" "max capacitance" "max fanout"}} {
        set section $line
        continue
    }
    if {![string match "*(VIOLATED)" $line]} {
        continue
    }
    if {$section eq ""} {
        error "check: miss outside a section: $line"
    }
    if {![regexp {^(\S+)\s} $line - name]} {
        error "check: unparsed line: $line"
    }
    # a chip port is a pad's bond pad
    if {[$block findBTerm [string map {\\ {}} $name]] ne "NULL"} {
        incr pads
        continue
    }
    if {![regexp {^(\S+)/([^/]+)$} $name - inst_name pin_name]} {
        error "check: unparsed pin $name"
    }
    # The database keeps the brackets of register names escaped.
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $inst_name]]]
    }
    if {$inst eq "NULL"} {
        error "check: no instance $inst_name"
    }
    # The pads' lines are only counted: one of them came out garbled in the
    # log of a trial on route-06's database.
    if {![string match PAD* [[$inst getMaster] getType]]
        && ![regexp {^\S+\s+\S+\s+\S+(\s+\S+)?\s+\(VIOLATED\)$} $line]} {
        error "check: unparsed line: $line"
    }
    if {[string match PAD* [[$inst getMaster] getType]]} {
        incr pads
    } elseif {$section eq "max fanout"} {
        puts "eco check: fanout not counted: $line"
    } else {
        incr core
        puts "eco check: electrical miss ($section) $line"
    }
}
puts "eco check: $pads pad-pin electrical lines not counted"
# Hold endpoints under the round's target, for the delay cells of the round
set hold_target [expr {[info exists ::env(TOHP_ECO_HOLD_TARGET)] ? $::env(TOHP_ECO_HOLD_TARGET) : 0.0}]
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
    puts "eco check: hold miss [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]"
}
puts "eco check: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]] electrical $core"

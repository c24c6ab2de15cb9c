# -----------------------------------------------------------------------------
# correlate.tcl : slack and net loads of one stage, slow corner
# -----------------------------------------------------------------------------

# CORR_DB        database of the stage
# CORR_STAGE     place, cts, grt (estimates) or spef (extracted, CORR_SPEF)
# CORR_RC        layer RC file for the estimates
# CORR_ENDPOINTS endpoint list to report (optional; else the worst 200 are listed)
# CORR_OUT       output folder

read_db $::env(CORR_DB)

set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $lib/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $lib/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

set stage $::env(CORR_STAGE)
set out   $::env(CORR_OUT)
file mkdir $out

set ::SIGNOFF_MODE func
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc [file dirname [info script]]/../constraints/tohp.sdc
source $::env(CORR_RC)

# parasitics of the stage
switch $stage {
    place   { estimate_parasitics -placement -spef_file $out/nets.spef }
    cts     { estimate_parasitics -placement -spef_file $out/nets.spef }
    grt     { estimate_parasitics -global_routing -spef_file $out/nets.spef }
    spef    {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CORR_SPEF)] 1]
        read_spef $::env(CORR_SPEF)
        file delete $out/nets.spef
        file link -symbolic $out/nets.spef $::env(CORR_SPEF)
        sta::set_path_divider /
    }
    default { error "correlate: unknown stage $stage" }
}

# worst paths with their loads
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout net} -digits 4 > $out/paths
report_worst_slack -max -digits 3 > $out/wns

# slack of the listed endpoints
if {[info exists ::env(CORR_ENDPOINTS)]} {
    set list [open $::env(CORR_ENDPOINTS)]
    set table [open $out/endpoints w]
    while {[gets $list name] >= 0} {
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 0} {
            puts $table "$name\tmissing"
            continue
        }
        puts $table "$name\t[get_property $pins slack_max]"
    }
    close $list
    close $table
}

# the same paths point by point, for correlate_paths.py: the listed endpoints,
# or the worst 200
if {[info exists ::env(CORR_ENDPOINTS)]} {
    set pins {}
    set list [open $::env(CORR_ENDPOINTS)]
    while {[gets $list name] >= 0} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] > 0} {
            lappend pins $pin
        }
    }
    close $list
    if {[llength $pins] == 0} {
        error "correlate: none of the listed endpoints found"
    }
    report_checks -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 \
        -format json > $out/paths.json
} else {
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
        -format json > $out/paths.json
}
exit

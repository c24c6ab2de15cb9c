# -----------------------------------------------------------------------------
# check.tcl : slack of a written routed database on its extraction
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CHECK_DB) $::env(ECO_CHECK_SDC)
set_propagated_clock [all_clocks]

set ::spef_dir $::env(RESULTS_DIR)
source [file join [file dirname [info script]] extract.tcl]
tohp_extract check
foreach spef [glob -nocomplain -directory $::spef_dir eco_check*.spef] {
    file delete $spef
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco check: setup [format %.3f [sta::worst_slack -max]] hold [format %.3f [sta::worst_slack -min]]"

# -----------------------------------------------------------------------------
# final_timing.tcl : final slack on sign-off's extraction
# -----------------------------------------------------------------------------

# The stock report reads one extraction, with the platform's via resistance,
# for both corners. This one extracts as sign-off does and reads the scaled
# copy at each corner.
set ::spef_dir $::env(RESULTS_DIR)
source [file join [file dirname [info script]] .. eco extract.tcl]

tohp_extract final
puts "final timing: extraction with sign-off's via resistance and corner scaling"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach spef [glob -nocomplain -directory $::spef_dir eco_final*.spef] {
    file delete $spef
}

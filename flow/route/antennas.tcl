# -----------------------------------------------------------------------------
# antennas.tcl : antenna repair after detailed routing
# -----------------------------------------------------------------------------

# Decap fills every free site before routing, so the stock repair finds no
# room for its diodes. The decap and fill cells are lifted for the repair and
# put back in the gaps that are left.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

set round 0
while {[check_antennas] && $round < 3} {
    incr round
    remove_fillers
    repair_antennas -iterations 3
    detailed_route {*}$::all_args
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    puts "antennas: round $round done"
}
utl::metric_int "antenna_repair_rounds" $round

# Timing repair against the extraction of the routed chip, in this session so
# that the router reroutes only what the repair changed (runs/eco-01.rst).
# TOHP_ROUTE_ECO = 0 (flow/config.mk) leaves it out.
if {![info exists ::env(TOHP_ROUTE_ECO)] || $::env(TOHP_ROUTE_ECO)} {
    source [file join [file dirname [info script]] .. eco eco.tcl]
}

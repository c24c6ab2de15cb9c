# -----------------------------------------------------------------------------
# hold.edits : spare multiplexers as delay on the fast hold paths
# -----------------------------------------------------------------------------

# Each spare multiplexer keeps its select and A1 tied low, so it passes A0.

# store_addr[2] to the transmit copy's stored flags
net     eco_hold_store_addr_2
connect spare_g05_mux2_1_1 A0 _13818_
connect spare_g05_mux2_1_1 X  eco_hold_store_addr_2
connect _36107_ C  eco_hold_store_addr_2
connect _36089_ C  eco_hold_store_addr_2
connect _36060_ C  eco_hold_store_addr_2
connect _36046_ A2 eco_hold_store_addr_2

# store_addr[0] to stored[26]
net     eco_hold_store_addr_0
connect spare_g01_mux2_1_1 A0 _13836_
connect spare_g01_mux2_1_1 X  eco_hold_store_addr_0
connect _20562_ C eco_hold_store_addr_0

# scan data into the transmit copy's state[0]
net     eco_hold_copy_state_scan
connect spare_g35_mux2_1_1 A0 net17564
connect spare_g35_mux2_1_1 X  eco_hold_copy_state_scan
connect u_core.u_ohb_tx_copy.state\[0\]$_DFFE_PN0P_ SCD eco_hold_copy_state_scan

# scan data into the host port's armed flag
net     eco_hold_spi_armed_scan
connect spare_g12_mux2_1_1 A0 u_core.store_data\[13\]
connect spare_g12_mux2_1_1 X  eco_hold_spi_armed_scan
connect u_core.u_host_spi.armed$_DFFE_PN0P_ SCD eco_hold_spi_armed_scan

# Neighbour that sign-off's routing check found too close to the new wiring
# of store_data[13], though the router's own check passed
reroute _01078_

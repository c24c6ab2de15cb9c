# -----------------------------------------------------------------------------
# function.edits : transmit frame edge detector of release 1.2
# -----------------------------------------------------------------------------

# Synchronizer and level on the pad reset, through a spare buffer
net     eco_tx_level_rst_n
connect spare_g05_buf_4_1 A net13342
connect spare_g05_buf_4_1 X eco_tx_level_rst_n
connect u_core.u_tx_frame_sync.u_sync.stage1$_DFF_PN0_   RESET_B eco_tx_level_rst_n
connect u_core.u_tx_frame_sync.u_sync.data_out$_DFF_PN0_ RESET_B eco_tx_level_rst_n
connect u_core.u_tx_frame_sync.level$_DFF_PN0_           RESET_B eco_tx_level_rst_n

# Pulse on every edge: the inverted armed input of the pulse gate held at 0
connect _30353_ A spare_g05_high_1

# Neighbouring tie in the way of the buffer's new input
reroute spare_g05_low_0

# Neighbours that sign-off's routing check found too close to the new wiring
# of net13342 and the tie net, though the router's own check passed
reroute _00333_
reroute net12411

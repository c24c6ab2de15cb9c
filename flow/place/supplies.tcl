# -----------------------------------------------------------------------------
# supplies.tcl : join cells added during placement to the grid
# -----------------------------------------------------------------------------

# Buffers from timing-driven placement and repair_design come without supply
# connections, and the stock flow only joins them in the final report.
global_connect

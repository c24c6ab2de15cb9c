# tohp.limits.toml: the specification's limits for the Madurai-TOHP chip

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 30,000 placed instances; the bound is twice that.
cells = 60000

[limits]
# 2% per rail at 1.25 times full-load power, held at full-load power.
ir_drop_pct = 1.6

# Signal routing stays on Metal1 to Metal5. The chip's ports are the pads'
# TopMetal2 bond pads, which a top_layer bound would count as signal wires,
# so the signal layers are held by the project's own check of the routed chip.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func", "bist"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["rx_clk", "add_clk", "drop_clk", "tx_clk"]
modes          = ["func", "bist"]
period_ns      = 12.86
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.25]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

[[timing.port]]
name     = ["rx_data*"]
modes    = ["func", "bist"]
input_ns = [1.0, 5.1]
against  = "pin"

[[timing.port]]
name     = ["add_data*", "add_spe", "add_j1"]
modes    = ["func", "bist"]
input_ns = [1.0, 5.8]
against  = "pin"

[[timing.port]]
name      = ["drop_data*", "drop_spe", "drop_j1"]
modes     = ["func", "bist"]
output_ns = [-1.0, 5.8]
against   = "pin"

[[timing.port]]
name      = ["tx_data*"]
modes     = ["func", "bist"]
output_ns = [-1.0, 5.1]
against   = "pin"

[[timing.port]]
name    = ["drop_data*", "drop_spe", "drop_j1", "drop_clk"]
load_ff = 8000.0

[[timing.port]]
name    = ["tx_data*", "tx_clk"]
load_ff = 5000.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
against    = "pin"

[[timing.port]]
name       = ["*"]
modes      = ["func", "bist"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
against    = "pin"

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 5000.0

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# Line throughput over the full-load workload
[[goal]]
figure = "bench_line_bytes"
min    = 38880

[[goal]]
figure = "bench_line_gaps"
max    = 0

# Event throughput over the same workload
[[goal]]
figure = "bench_events"
min    = 256

[[goal]]
figure = "bench_slot_overruns"
max    = 0

# Die at a square core of 52% utilization, from RTL freeze: 808,373 um2 of
# standard cells and 703,946 um2 of SRAM give a 1,706 um core side, and the
# 26 pads of the east edge fix the die height at 2,760 um.
[[goal]]
figure = "die_area_um2"
max    = 6730000

# -----------------------------------------------------------------------------
# tohp_eco.toml : sign-off configuration of release 1.2
# -----------------------------------------------------------------------------

include  = ["signoff/tohp.limits.toml", "signoff/chip.toml"]
name     = "tohp-eco"
design   = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/results/ihp-sg13g2/tohp/eco/1_2_yosys.v"
odb   = "build/eco/flow/results/ihp-sg13g2/tohp/eco/6_final.odb"
gds   = "build/eco/final/tohp.gds"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

# LOF needs 24 frames out of frame and 24 more in frame to clear, which is
# longer than the bench's twelve runs may take together.
[[extra_bench]]
top      = "tohp_tb"
files    = ["build/eco/src/tb/tohp_tb_pkg.sv", "build/eco/src/tb/tohp_tb_report.sv",
            "build/eco/src/tb/tohp_tb_case_file.sv", "build/eco/src/tb/tohp_tb_clock.sv",
            "build/eco/src/tb/tohp_tb_line_player.sv", "build/eco/src/tb/tohp_tb_spi_host.sv",
            "build/eco/src/tb/tohp_tb_drop_checker.sv", "build/eco/src/tb/tohp_tb_tx_checker.sv",
            "build/eco/src/tb/tohp_tb.sv"]
plusargs = ["+test=frame_loss"]

# The resets of reset_core and bist with the scheduler running. The bench
# takes twelve runs at most, so these are played here, and on release 1.1's
# RTL by tests/release_runs.sh.
[[extra_bench]]
top      = "tohp_tb"
files    = ["build/eco/src/tb/tohp_tb_pkg.sv", "build/eco/src/tb/tohp_tb_report.sv",
            "build/eco/src/tb/tohp_tb_case_file.sv", "build/eco/src/tb/tohp_tb_clock.sv",
            "build/eco/src/tb/tohp_tb_line_player.sv", "build/eco/src/tb/tohp_tb_spi_host.sv",
            "build/eco/src/tb/tohp_tb_drop_checker.sv", "build/eco/src/tb/tohp_tb_tx_checker.sv",
            "build/eco/src/tb/tohp_tb.sv"]
plusargs = ["+test=reset_core_running", "+test=bist_running"]

# -----------------------------------------------------------------------------
# Release 1.1 kept
# -----------------------------------------------------------------------------

[frozen]
start  = "build/flow/results/ihp-sg13g2/tohp/base/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.2 changes Metal1 to Metal5, their vias and their fill only. The base is release 1.1 rebuilt from the frozen sources, whose database and GDS are held to release 1.1's by the own check base_identity."

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The edits reconnect 12 nets and add 5 (eco/function.edits, eco/hold.edits),
# two SRAM input nets are rerouted for their antenna ratio
# (eco/antenna.edits), and three neighbours in the way are rerouted by the
# router's second attempt, and three more found by sign-off's routing check.
[[goal]]
figure = "nets_rerouted"
max    = 25

# release 1.1 edge detector: the first transmit flip after a reset only arms
[[fault]]
patch = "tests/faults/first_flip_arms.patch"
fails = "bench:run/test=reset_tx"

# -----------------------------------------------------------------------------
# tohp_eco13.toml : sign-off configuration of release 1.3
# -----------------------------------------------------------------------------

include  = ["signoff/tohp.limits.toml", "signoff/chip.toml"]
name     = "tohp-eco13"
design   = "build/eco13/design.json"
patience = 4

[files]
synth = "build/eco13/flow/results/ihp-sg13g2/tohp/eco13/1_2_yosys.v"
odb   = "build/eco13/flow/results/ihp-sg13g2/tohp/eco13/6_final.odb"
gds   = "build/eco13/final/tohp.gds"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

# LOF needs 24 frames out of frame and 24 more in frame to clear, which is
# longer than the bench's twelve runs may take together.
[[extra_bench]]
top      = "tohp_tb"
files    = ["build/eco13/src/tb/tohp_tb_pkg.sv", "build/eco13/src/tb/tohp_tb_report.sv",
            "build/eco13/src/tb/tohp_tb_case_file.sv", "build/eco13/src/tb/tohp_tb_clock.sv",
            "build/eco13/src/tb/tohp_tb_line_player.sv", "build/eco13/src/tb/tohp_tb_spi_host.sv",
            "build/eco13/src/tb/tohp_tb_drop_checker.sv", "build/eco13/src/tb/tohp_tb_tx_checker.sv",
            "build/eco13/src/tb/tohp_tb.sv"]
plusargs = ["+test=frame_loss"]

# Reset runs beyond the twelve: the resets of reset_core and bist with the
# scheduler running, the receive half after a core reset alone, and a
# transmit flip inside a core reset
[[extra_bench]]
top      = "tohp_tb"
files    = ["build/eco13/src/tb/tohp_tb_pkg.sv", "build/eco13/src/tb/tohp_tb_report.sv",
            "build/eco13/src/tb/tohp_tb_case_file.sv", "build/eco13/src/tb/tohp_tb_clock.sv",
            "build/eco13/src/tb/tohp_tb_line_player.sv", "build/eco13/src/tb/tohp_tb_spi_host.sv",
            "build/eco13/src/tb/tohp_tb_drop_checker.sv", "build/eco13/src/tb/tohp_tb_tx_checker.sv",
            "build/eco13/src/tb/tohp_tb.sv"]
plusargs = ["+test=reset_core_running", "+test=bist_running", "+test=rx_half_core_reset",
            "+test=tx_flip_core_reset"]

# -----------------------------------------------------------------------------
# Release 1.2 kept
# -----------------------------------------------------------------------------

[frozen]
start  = "build/eco/flow/results/ihp-sg13g2/tohp/eco/6_final.odb"
keep   = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.3 changes Metal1 to Metal5, their vias and their fill only. The start is release 1.2 rebuilt from release 1.1's frozen sources and release 1.2's edits, whose database and GDS are held to release 1.2's records by the own check base_identity."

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

# The edits move four reset pins from the receive reset to the pad reset
# tree (eco13/function.edits), which reroutes those two nets only.
[[goal]]
figure = "nets_rerouted"
max    = 2

# release 1.2 receive detector: level and arming cleared by a core reset
[[fault]]
patch = "tests/faults/rx_detector_release_1_2.patch"
fails = "bench:run/test=reset_core"

# level kept but arming cleared by a core reset: the first flip only arms
[[fault]]
patch = "tests/faults/rx_arming_on_rx_reset.patch"
fails = "bench:run/test=reset_core"

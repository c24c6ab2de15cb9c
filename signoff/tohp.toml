# -----------------------------------------------------------------------------
# tohp.toml : sign-off configuration of the tohp chip
# -----------------------------------------------------------------------------

include  = ["signoff/tohp.limits.toml", "signoff/chip.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/tohp/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/tohp/base/6_final.odb"
gds   = "build/final/tohp.gds"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

# LOF needs 24 frames out of frame and 24 more in frame to clear, which is
# longer than the bench's twelve runs may take together.
[[extra_bench]]
top      = "tohp_tb"
files    = ["tb/tohp_tb_pkg.sv", "tb/tohp_tb_report.sv", "tb/tohp_tb_case_file.sv", "tb/tohp_tb_clock.sv",
            "tb/tohp_tb_line_player.sv", "tb/tohp_tb_spi_host.sv", "tb/tohp_tb_drop_checker.sv",
            "tb/tohp_tb_tx_checker.sv", "tb/tohp_tb.sv"]
plusargs = ["+test=frame_loss"]

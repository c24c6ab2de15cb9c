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

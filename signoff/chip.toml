# -----------------------------------------------------------------------------
# chip.toml : modes, corners, macros and crossings of the chip
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/tohp.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tohp.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/constraints/tohp.sdc"]

# -----------------------------------------------------------------------------
# Pads and macros
# -----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# -----------------------------------------------------------------------------
# Test logic added by the flow
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "The flow swaps every flop for a scan flop and stitches the chains from rx_data to the drop bus's test mux after placement. Function is compared with scan off."

# -----------------------------------------------------------------------------
# Board loads
# -----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_*.g_30ma.u_cell/pad", "u_pad_*.g_16ma.u_cell/pad"]
reason = "The output pads drive the board loads of 5 pF and 8 pF, above their Liberty limits but inside their delay tables."

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n", "spi_mosi", "spi_sclk"]
to     = ["u_core.u_host_spi.u_pin_sync.stage1"]
reason = "The SPI pins come from the host's own clock and are sampled by core_clk through two flops."

[[crossing]]
scheme = "synchroniser"
from   = ["rx_los"]
to     = ["u_core.u_defect_sync.stage1", "u_core.u_rx_framer.u_los_sync.stage1"]
reason = "Loss of signal from the optics is a level, asynchronous to both clocks that read it."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_add_clock_monitor.divider[1]", "u_core.u_rx_clock_monitor.divider[1]",
          "u_core.u_rx_capture.frame_toggle", "u_core.u_tx_framer.tx_toggle",
          "u_core.u_rx_config.request", "u_core.u_rx_config.answer",
          "u_core.u_tx_config.request", "u_core.u_tx_config.answer",
          "u_core.u_rx_framer.lof", "u_core.u_rx_framer.oof", "u_core.u_rx_pointer.ais", "u_core.u_rx_pointer.lop"]
reason = "Frame toggles, configuration handshakes, divided clocks for the activity monitors and defect levels cross between the line and core clocks through two-flop synchronizers."

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.u_regs.rx_soft_reset", "u_core.u_regs.tx_soft_reset",
          "u_core.u_reset_ctrl.u_add.stage2", "u_core.u_reset_ctrl.u_core.stage2", "u_core.u_reset_ctrl.u_rx.stage2",
          "u_core.u_test_ctrl.bist_active"]
reason = "The pin reset and the soft resets reach each domain through its own reset synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_rx_config.held_enable", "u_core.u_rx_config.held_au4",
          "u_core.u_tx_config.held_enable", "u_core.u_tx_config.held_au4"]
to     = ["u_core.u_rx_config.cfg_enable", "u_core.u_rx_config.cfg_au4", "u_core.u_rx_config.cfg_restart",
          "u_core.u_tx_config.cfg_enable", "u_core.u_tx_config.cfg_au4"]
reason = "The line configuration is held in the core while the request toggle crosses, and the line side loads it, and the mask of the receive channels that it changes, when the synchronized toggle changes."

[[crossing]]
scheme = "other"
from   = ["u_core.ohb_tx.u_macro.A_DOUT"]
to     = ["u_core.u_test_ctrl.ohb_tx_a_capture"]
reason = "Port A of ohb_tx is read on add_clk in function, but during BIST its BIST clock is the core's BIST clock, and the core_clk capture register loads only then. The bist run of the bench and the netlist BIST script check it."

{
  "top": "tohp",
  "files": [
    "rtl/tohp_clock_buffer.sv",
    "rtl/tohp_clock_gate.sv",
    "rtl/tohp_pad_in.sv",
    "rtl/tohp_pad_out.sv",
    "rtl/tohp_pad_supply.sv",
    "rtl/tohp_reset_sync.sv",
    "rtl/tohp_scan_tap.sv",
    "rtl/tohp_sram_1p.sv",
    "rtl/tohp_sram_2p.sv",
    "rtl/tohp_sync.sv",
    "rtl/clock_monitor.sv",
    "rtl/config_sync.sv",
    "rtl/cpu.sv",
    "rtl/cpu_access.sv",
    "rtl/cpu_alu.sv",
    "rtl/cpu_decode.sv",
    "rtl/cpu_load_align.sv",
    "rtl/cpu_operand_merge.sv",
    "rtl/frame_sync.sv",
    "rtl/host_spi.sv",
    "rtl/io_fabric.sv",
    "rtl/ohb_tx_copy.sv",
    "rtl/regs.sv",
    "rtl/regs_bank.sv",
    "rtl/reset_ctrl.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_framer.sv",
    "rtl/rx_path_parity.sv",
    "rtl/rx_pointer.sv",
    "rtl/rx_section_parity.sv",
    "rtl/sched.sv",
    "rtl/test_ctrl.sv",
    "rtl/tx_add.sv",
    "rtl/tx_clock_control.sv",
    "rtl/tx_framer.sv",
    "rtl/tx_pointer.sv",
    "rtl/tohp_core.sv",
    "rtl/tohp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "add_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tohp_tb",
    "files": [
      "tb/tohp_tb_pkg.sv",
      "tb/tohp_tb_report.sv",
      "tb/tohp_tb_case_file.sv",
      "tb/tohp_tb_clock.sv",
      "tb/tohp_tb_line_player.sv",
      "tb/tohp_tb_spi_host.sv",
      "tb/tohp_tb_drop_checker.sv",
      "tb/tohp_tb_tx_checker.sv",
      "tb/tohp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=standby",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=reset_core",
      "+test=rx_clock_stop",
      "+test=reframe",
      "+test=io_bypass",
      "+test=tx_phase",
      "+test=j1_trace",
      "+test=bist",
      "+test=faults"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/system.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tohp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_bytes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Verification Issues of Virtual Components in System-on-a-Chip (SOC) Designs, M. Stadler, ETH Zurich, 2000, sections 4.2.5 and 4.3"
    ]
  }
}

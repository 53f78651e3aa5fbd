{
  "top": "onitsha_tcon",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/idle_control.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/state_bank.sv",
    "rtl/state_banks.sv",
    "rtl/waveform_table.sv",
    "rtl/charge_table.sv",
    "rtl/pixel_lane.sv",
    "rtl/pixel_datapath.sv",
    "rtl/window_table.sv",
    "rtl/target_fetch.sv",
    "rtl/frame_scheduler.sv",
    "rtl/pixel_pipeline.sv",
    "rtl/host_link.sv",
    "rtl/target_ring.sv",
    "rtl/command_parser.sv",
    "rtl/row_output.sv",
    "rtl/mbist.sv",
    "rtl/tcon_core.sv",
    "rtl/onitsha_tcon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.765,
      "target_ns": 11.765
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcon_tb",
    "files": [
      "model/tcon_model_pkg.sv",
      "tb/tcon_tb_pkg.sv",
      "tb/host_driver.sv",
      "tb/panel_monitor.sv",
      "tb/tcon_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=idle",
      "+test=bist",
      "+test=host_reset",
      "+test=core_reset",
      "+test=balance",
      "+test=images",
      "+test=loads",
      "+test=staged_last",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tcon_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

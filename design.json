{
  "top": "hawkmoth_ec",
  "files": [
    "rtl/ec_sync.sv",
    "rtl/ec_reset_sync.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_sram_512x32.sv",
    "rtl/ec_sram_256x48.sv",
    "rtl/ec_rx_in.sv",
    "rtl/ec_tx_in.sv",
    "rtl/ec_delay_line.sv",
    "rtl/ec_symbol_window.sv",
    "rtl/ec_fir_lane.sv",
    "rtl/ec_sum_tree.sv",
    "rtl/ec_subtract.sv",
    "rtl/ec_lms.sv",
    "rtl/ec_tap_master.sv",
    "rtl/ec_canceller.sv",
    "rtl/ec_sync_pattern.sv",
    "rtl/ec_capture.sv",
    "rtl/ec_correlator.sv",
    "rtl/ec_profile.sv",
    "rtl/ec_window_search.sv",
    "rtl/ec_control.sv",
    "rtl/ec_estimator.sv",
    "rtl/ec_reg_port.sv",
    "rtl/ec_csr.sv",
    "rtl/hawkmoth_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hawkmoth_ec_tb",
    "files": [
      "tb/ec_ref_model.sv",
      "tb/hawkmoth_ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pairing",
      "+test=fullscale",
      "+test=lms_gaps",
      "+test=reg_reset",
      "+test=core_reset",
      "+test=settings",
      "+test=reload",
      "+test=errors",
      "+test=regs",
      "+test=limits",
      "+test=snapshot"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ec_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/hawkmoth_ec.tcl",
    "sdc": [
      "flow/constraints/hawkmoth_ec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 10
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

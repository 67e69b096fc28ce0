{
  "top": "iapetus_dfe",
  "files": [
    "rtl/dfe_apb_slave.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_coef_gen.sv",
    "rtl/dfe_frame_loader.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_regs.sv",
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_sequencer.sv",
    "rtl/dfe_soft_out.sv",
    "rtl/dfe_sram_1p_512x16.sv",
    "rtl/dfe_sram_1p_512x32.sv",
    "rtl/dfe_sram_2p_512x32.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_tap_table.sv",
    "rtl/dfe_xbar_read.sv",
    "rtl/dfe_xbar_write.sv",
    "rtl/iapetus_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iapetus_dfe_tb",
    "files": [
      "tb/iapetus_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=modulation",
      "+test=taps",
      "+test=review",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2 +long_stall",
      "+test=pairing +seed=1",
      "+test=registers",
      "+test=reset_traffic +seed=1",
      "+test=reset_transfer +seed=1",
      "+test=reset_minimum +seed=1",
      "+test=reset_minimum +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iapetus_dfe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_frame_cycles_8tap",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

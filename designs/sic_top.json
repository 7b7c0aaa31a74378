{
  "top": "sic_top",
  "files": [
    "rtl/sic_pkg.sv",
    "rtl/sic_bank.sv",
    "rtl/sic_bank_cmac.sv",
    "rtl/sic_bank_engine.sv",
    "rtl/sic_bank_recip.sv",
    "rtl/sic_bank_scalar.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_sram_256x128.sv",
    "rtl/sic_sram_2p_64x64.sv",
    "rtl/sic_sram_64x256.sv",
    "rtl/sic_sync.sv",
    "rtl/sic_top.sv",
    "rtl/sic_top_apb.sv",
    "rtl/sic_top_issue.sv",
    "rtl/sic_top_monitor.sv",
    "rtl/sic_top_regs.sv",
    "rtl/sic_top_reset.sv",
    "rtl/sic_top_skid.sv",
    "rtl/sic_weight.sv",
    "rtl/sic_weight_error.sv",
    "rtl/sic_weight_obs_buffer.sv",
    "rtl/sic_weight_queue.sv",
    "rtl/sic_weight_snapshot.sv",
    "rtl/sic_weight_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "sic_tb",
    "files": [
      "tb/sic_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=isolated",
      "+test=readout +seed=5",
      "+test=ctx_reset",
      "+test=oos_mismatch",
      "+test=ascending",
      "+test=x0_rank1",
      "+test=lambda_change",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=11",
      "+test=leakage_step"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "sic_bank",
    "sic_weight"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sic_top/config.mk",
    "sdc": [
      "constraints/sic_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

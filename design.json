{
  "top": "bce_top",
  "files": [
    "rtl/bce_pkg.sv",
    "rtl/bce_clock_gate.sv",
    "rtl/bce_reset_sync.sv",
    "rtl/bce_sram_2p512x32.sv",
    "rtl/bce_sram_1p512x64.sv",
    "rtl/bce_sram_1p256x32.sv",
    "rtl/bce_cordic.sv",
    "rtl/bce_input.sv",
    "rtl/bce_energy.sv",
    "rtl/bce_freq.sv",
    "rtl/bce_lag.sv",
    "rtl/bce_cyclic.sv",
    "rtl/bce_assoc.sv",
    "rtl/bce_scorer.sv",
    "rtl/bce_record.sv",
    "rtl/bce_regs.sv",
    "rtl/bce_axi.sv",
    "rtl/bce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.3333,
      "target_ns": 8.3333
    },
    {
      "port": "clk_axi",
      "period_ns": 16.6666,
      "target_ns": 16.6666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bce_tb",
    "files": [
      "rtl/bce_pkg.sv",
      "tb/bce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=stall",
      "+test=lags",
      "+test=config",
      "+test=scorer",
      "+test=axi_errors",
      "+test=ties",
      "+test=long"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bce_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "kfit",
  "files": [
    "rtl/kfit_pkg.sv",
    "rtl/kfit_apb_slave.sv",
    "rtl/kfit_clock_gate.sv",
    "rtl/kfit_comb.sv",
    "rtl/kfit_comb_scan.sv",
    "rtl/kfit_comb_seed.sv",
    "rtl/kfit_comb_weight.sv",
    "rtl/kfit_event.sv",
    "rtl/kfit_lane.sv",
    "rtl/kfit_lane_loop.sv",
    "rtl/kfit_lane_recip.sv",
    "rtl/kfit_lane_slots.sv",
    "rtl/kfit_lane_tail.sv",
    "rtl/kfit_mul.sv",
    "rtl/kfit_pair.sv",
    "rtl/kfit_regs.sv",
    "rtl/kfit_regs_core.sv",
    "rtl/kfit_regs_recip.sv",
    "rtl/kfit_reset_sync.sv",
    "rtl/kfit_scan_tail.sv",
    "rtl/kfit_sequencer.sv",
    "rtl/kfit_sort.sv",
    "rtl/kfit_sort_merge.sv",
    "rtl/kfit_sort_sqrt.sv",
    "rtl/kfit_sort_top4.sv",
    "rtl/kfit_sram_256x32.sv",
    "rtl/kfit_sram_64x28.sv",
    "rtl/kfit_sync.sv",
    "rtl/kfit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1364,
      "target_ns": 1.1364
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kfit_tb",
    "files": [
      "tb/kfit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=boundaries",
      "+test=late_pairs",
      "+test=minimal",
      "+test=empty_after_full",
      "+test=ties",
      "+test=early_sof",
      "+test=resets",
      "+test=apb_rules",
      "+test=sparse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kfit_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/kfit_func.sdc"
    ]
  },
  "goal": {
    "figure": "triplets_per_window",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

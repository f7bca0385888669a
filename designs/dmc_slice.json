{
  "top": "dmc_slice",
  "files": [
    "rtl/dmc_cos_table_pkg.sv",
    "rtl/dmc_pkg.sv",
    "rtl/dmc_clock_gate.sv",
    "rtl/dmc_bank_ram.sv",
    "rtl/in_stage.sv",
    "rtl/bank_ctrl.sv",
    "rtl/pair_tap.sv",
    "rtl/twiddle_lookup.sv",
    "rtl/score_lane.sv",
    "rtl/hyp_scorer.sv",
    "rtl/hyp_select.sv",
    "rtl/twiddle_gen.sv",
    "rtl/rotator.sv",
    "rtl/residual_est.sv",
    "rtl/rec_stage.sv",
    "rtl/out_stage.sv",
    "rtl/cfg_regs.sv",
    "rtl/dmc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.868,
      "target_ns": 0.868
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dmc_slice_tb",
    "files": [
      "tb/dmc_bench_pkg.sv",
      "tb/fakeram_256x128.v",
      "tb/dmc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lastbeat",
      "+test=rec_hold",
      "+test=out_hold",
      "+test=both_hold",
      "+test=reset_midcell",
      "+test=extreme",
      "+test=fracslot",
      "+test=reserved",
      "+test=zero",
      "+test=late_grant",
      "+test=ties"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dmc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_slice/config.mk",
    "sdc": [
      "constraints/dmc_slice/flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

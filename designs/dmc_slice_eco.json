{
  "top": "dmc_slice",
  "files": [
    "build/eco/src/rtl/dmc_cos_table_pkg.sv",
    "build/eco/src/rtl/dmc_pkg.sv",
    "build/eco/src/rtl/dmc_clock_gate.sv",
    "build/eco/src/rtl/dmc_bank_ram.sv",
    "build/eco/src/rtl/in_stage.sv",
    "build/eco/src/rtl/bank_ctrl.sv",
    "build/eco/src/rtl/pair_tap.sv",
    "build/eco/src/rtl/twiddle_lookup.sv",
    "build/eco/src/rtl/score_lane.sv",
    "build/eco/src/rtl/hyp_scorer.sv",
    "build/eco/src/rtl/hyp_select.sv",
    "build/eco/src/rtl/twiddle_gen.sv",
    "build/eco/src/rtl/rotator.sv",
    "build/eco/src/rtl/residual_est.sv",
    "build/eco/src/rtl/rec_stage.sv",
    "build/eco/src/rtl/out_stage.sv",
    "build/eco/src/rtl/cfg_regs.sv",
    "build/eco/src/rtl/dmc_slice.sv"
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
      "build/eco/src/tb/dmc_bench_pkg.sv",
      "build/eco/src/tb/fakeram_256x128.v",
      "build/eco/src/tb/dmc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
      "+test=offset",
      "+test=late_grant",
      "+test=ties"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dmc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_slice/config.mk",
    "sdc": [
      "constraints/dmc_slice_eco/flow.sdc"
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

{
  "top": "dmc_top",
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
    "rtl/dmc_slice.sv",
    "rtl/dmc_sync.sv",
    "rtl/rst_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/gather_node.sv",
    "rtl/apb_regs.sv",
    "rtl/cfg_cdc.sv",
    "rtl/cfg_bcast.sv",
    "rtl/req_seq.sv",
    "rtl/rsp_capture.sv",
    "rtl/out_gather.sv",
    "rtl/rec_gather.sv",
    "rtl/dmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.868,
      "target_ns": 0.868
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dmc_top_tb",
    "files": [
      "tb/dmc_bench_pkg.sv",
      "tb/fakeram_256x128.v",
      "tb/dmc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fracslot",
      "+test=backpressure",
      "+test=stalls",
      "+test=cfg_midrun",
      "+test=extreme",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_cdc_sweep",
      "+test=random_start +verilator+rand+reset+2",
      "+test=reserved_replay",
      "+test=lastbeat"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dmc_model.py",
  "macros": [
    "fakeram_256x128",
    "dmc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmc_top/config.mk",
    "sdc": [
      "constraints/dmc_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}

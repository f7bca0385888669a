{
  "top": "dmc_top",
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
    "build/eco/src/rtl/dmc_slice.sv",
    "build/eco/src/rtl/dmc_sync.sv",
    "build/eco/src/rtl/rst_sync.sv",
    "build/eco/src/rtl/skid_buffer.sv",
    "build/eco/src/rtl/gather_node.sv",
    "build/eco/src/rtl/apb_regs.sv",
    "build/eco/src/rtl/cfg_cdc.sv",
    "build/eco/src/rtl/cfg_bcast.sv",
    "build/eco/src/rtl/req_seq.sv",
    "build/eco/src/rtl/rsp_capture.sv",
    "build/eco/src/rtl/out_gather.sv",
    "build/eco/src/rtl/rec_gather.sv",
    "build/eco/src/rtl/dmc_top.sv"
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
      "build/eco/src/tb/dmc_bench_pkg.sv",
      "build/eco/src/tb/fakeram_256x128.v",
      "build/eco/src/tb/dmc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fracslot",
      "+test=backpressure",
      "+test=stalls",
      "+test=cfg_midrun",
      "+test=offset",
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
  "model": "build/eco/src/model/dmc_model.py",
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

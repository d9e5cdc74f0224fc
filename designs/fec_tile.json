{
  "top": "fec_tile",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/gf_pkg.sv",
    "rtl/berlekamp_massey.sv",
    "rtl/chien_search.sv",
    "rtl/clock_gate.sv",
    "rtl/commit_control.sv",
    "rtl/decode_pipeline.sv",
    "rtl/decode_result.sv",
    "rtl/error_evaluator.sv",
    "rtl/exchange_queue.sv",
    "rtl/fec_tile.sv",
    "rtl/flip_lists.sv",
    "rtl/forney_check.sv",
    "rtl/tile_decode_bank.sv",
    "rtl/tile_receive_bank.sv",
    "rtl/tile_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "baddeck_fec_tb",
    "files": [
      "rtl/apb_slave.sv",
      "rtl/baddeck_fec.sv",
      "rtl/butterfly_network.sv",
      "rtl/egress.sv",
      "rtl/exchange_centre.sv",
      "rtl/flip_select.sv",
      "rtl/frame_buffer.sv",
      "rtl/frame_control.sv",
      "rtl/ingress.sv",
      "rtl/register_file.sv",
      "rtl/reset_sync.sv",
      "rtl/round_robin_arbiter.sv",
      "rtl/slice_select.sv",
      "rtl/sync_bit.sv",
      "tests/top/models/fakeram7_256x256.sv",
      "tb/baddeck_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.tile[0].fec_tile",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=3",
      "+test=erasures",
      "+test=burst",
      "+test=conflicts +then=untracked",
      "+test=fliplist",
      "+test=directed",
      "+test=passes",
      "+test=framing",
      "+test=core_reset +seed=5",
      "+test=apb_reset",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/window.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fec_tile.sdc"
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
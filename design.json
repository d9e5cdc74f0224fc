{
  "top": "baddeck_fec",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/gf_pkg.sv",
    "rtl/apb_slave.sv",
    "rtl/baddeck_fec.sv",
    "rtl/berlekamp_massey.sv",
    "rtl/butterfly_network.sv",
    "rtl/chien_search.sv",
    "rtl/clock_gate.sv",
    "rtl/commit_control.sv",
    "rtl/decode_pipeline.sv",
    "rtl/decode_result.sv",
    "rtl/egress.sv",
    "rtl/error_evaluator.sv",
    "rtl/exchange_centre.sv",
    "rtl/exchange_queue.sv",
    "rtl/fec_tile.sv",
    "rtl/flip_lists.sv",
    "rtl/flip_select.sv",
    "rtl/forney_check.sv",
    "rtl/frame_buffer.sv",
    "rtl/frame_control.sv",
    "rtl/ingress.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/slice_select.sv",
    "rtl/sync_bit.sv",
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
    "top": "baddeck_fec_tb",
    "files": [
      "tb/baddeck_fec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "model": "model/fec.py",
  "macros": [
    "fakeram7_256x256",
    "fec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/baddeck_fec.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
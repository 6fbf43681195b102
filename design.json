{
  "top": "ustka_attn",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_clock_gate.sv",
    "rtl/attn_sync.sv",
    "rtl/attn_sram_256x128.sv",
    "rtl/attn_sram_256x32.sv",
    "rtl/attn_tile_score.sv",
    "rtl/attn_tile_scale.sv",
    "rtl/attn_tile_max.sv",
    "rtl/attn_tile_exp2.sv",
    "rtl/attn_tile_accum.sv",
    "rtl/attn_tile_result.sv",
    "rtl/attn_tile.sv",
    "rtl/attn_fabric_if.sv",
    "rtl/attn_sequencer.sv",
    "rtl/attn_broadcast.sv",
    "rtl/attn_divider.sv",
    "rtl/attn_result_gather.sv",
    "rtl/attn_normalizer.sv",
    "rtl/attn_ring.sv",
    "rtl/ustka_attn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ustka_attn_tb",
    "files": [
      "tb/ustka_attn_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst_table",
      "+test=extremes",
      "+test=duplicates",
      "+test=reversed",
      "+test=backpressure +seed=4",
      "+test=latency",
      "+test=ring_config",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=2",
      "+test=reset_both +seed=3",
      "+test=late_start"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "attn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ustka_attn/setup.tcl",
    "sdc": [
      "constraints/ustka_attn.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_patch_head_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "attn_tile",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/attn_clock_gate.sv",
    "rtl/attn_tile_score.sv",
    "rtl/attn_tile_scale.sv",
    "rtl/attn_tile_max.sv",
    "rtl/attn_tile_exp2.sv",
    "rtl/attn_tile_accum.sv",
    "rtl/attn_tile_result.sv",
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ustka_attn_tb",
    "files": [
      "rtl/attn_sync.sv",
      "rtl/attn_sram_256x128.sv",
      "rtl/attn_sram_256x32.sv",
      "rtl/attn_fabric_if.sv",
      "rtl/attn_sequencer.sv",
      "rtl/attn_broadcast.sv",
      "rtl/attn_divider.sv",
      "rtl/attn_normalizer.sv",
      "rtl/attn_ring.sv",
      "rtl/ustka_attn.sv",
      "tb/ustka_attn_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=extremes"],
    "instance": "dut.g_lane[0].u_tile"
  },
  "spec": "doc/plan.rst",
  "model": "model/attn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/attn_tile/setup.tcl", "sdc": ["constraints/attn_tile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

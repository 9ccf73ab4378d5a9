{
  "top": "trace_renderer",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/seg_fetch.sv",
    "rtl/stroke_setup.sv",
    "rtl/seg_sorter.sv",
    "rtl/span_dispatch.sv",
    "rtl/span_engine.sv",
    "rtl/coverage_accum.sv",
    "rtl/stripe_drain.sv",
    "rtl/ring_node.sv",
    "rtl/reg_file.sv",
    "rtl/trace_renderer.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_trace_renderer",
    "files": ["tb/render_model.sv", "tb/tb_trace_renderer.sv"],
    "inc": ["tests/cases"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=edges",
      "+test=correction",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=core_reset_pair",
      "+test=stalls",
      "+test=narrow",
      "+test=overflow",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/render_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/trace_renderer/config.tcl", "sdc": ["constraints/trace_renderer.sdc"]},
  "goal": {"figure": "bench_merge_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "trace_renderer",
  "files": [
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_512x32.sv",
    "build/eco1/src/rtl/sram_256x32.sv",
    "build/eco1/src/rtl/seg_fetch.sv",
    "build/eco1/src/rtl/stroke_setup.sv",
    "build/eco1/src/rtl/seg_sorter.sv",
    "build/eco1/src/rtl/span_dispatch.sv",
    "build/eco1/src/rtl/span_engine.sv",
    "build/eco1/src/rtl/coverage_accum.sv",
    "build/eco1/src/rtl/stripe_drain.sv",
    "build/eco1/src/rtl/ring_node.sv",
    "build/eco1/src/rtl/reg_file.sv",
    "build/eco1/src/rtl/trace_renderer.sv"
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
    "files": ["build/eco1/src/tb/render_model.sv", "build/eco1/src/tb/tb_trace_renderer.sv"],
    "inc": ["build/eco1/src/tests/cases"],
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
      "+test=no_die"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/render_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/trace_renderer/config.tcl", "sdc": ["constraints/trace_renderer.sdc"]},
  "goal": {"figure": "bench_merge_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "fla_top",
  "files": [
    "rtl/fla_pkg.sv",
    "rtl/fla_clock_gate.sv",
    "rtl/fla_sync.sv",
    "rtl/fla_reset_sync.sv",
    "rtl/fla_sram_*.sv",
    "rtl/fla_lane*.sv",
    "rtl/fla_stack*.sv",
    "rtl/fla_top*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fla_tb",
    "files": [
      "model/fla_model_pkg.sv",
      "tb/fla_tb_pkg.sv",
      "tb/fla_tb_axi.sv",
      "tb/fla_tb_host.sv",
      "tb/fla_tb_ring.sv",
      "tb/fla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=quota,credit_backlog", "+test=dram,idle_dram", "+test=axi_errors,stray_read_error", "+test=core_reset,stray_read_okay", "+test=ring_reset", "+test=merge", "+test=full_chip +seed=35", "+test=headcache", "+test=malformed", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fla_model_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x64", "fla_lane", "fla_stack"],
  "platform": "asap7",
  "flow": {
    "config": "flow/fla_top/config.mk",
    "sdc": ["constraints/fla_top.func.sdc"]
  },
  "goal": {"figure": "bench_alloc_per_kcycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Design Alternatives for Caching Long Regions of the Dynamic Instruction Stream, section 3.2"]
  }
}

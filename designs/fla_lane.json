{
  "top": "fla_lane",
  "files": [
    "rtl/fla_pkg.sv",
    "rtl/fla_clock_gate.sv",
    "rtl/fla_sram_1r1w_128x64.sv",
    "rtl/fla_lane*.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fla_tb",
    "files": [
      "rtl/fla_sync.sv",
      "rtl/fla_reset_sync.sv",
      "rtl/fla_sram_1r1w_64x64.sv",
      "rtl/fla_sram_1rw_256x64.sv",
      "rtl/fla_stack*.sv",
      "rtl/fla_top*.sv",
      "model/fla_model_pkg.sv",
      "tb/fla_tb_pkg.sv",
      "tb/fla_tb_axi.sv",
      "tb/fla_tb_host.sv",
      "tb/fla_tb_ring.sv",
      "tb/fla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=quota,credit_backlog", "+test=dram,idle_dram", "+test=axi_errors,stray_read_error", "+test=core_reset,stray_read_okay", "+test=ring_reset", "+test=merge", "+test=full_chip +seed=35", "+test=headcache", "+test=malformed", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fla_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/fla_lane/config.mk",
    "sdc": ["constraints/fla_lane.func.sdc"]
  },
  "goal": {"figure": null, "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Design Alternatives for Caching Long Regions of the Dynamic Instruction Stream, section 3.2"]
  }
}

{
  "top": "blenheim_dpc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "blenheim_dpc_tb",
    "files": ["tb/blenheim_dpc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=idle", "+test=quarter", "+test=defects", "+test=learning", "+test=statistics", "+test=stripes", "+test=backpressure", "+test=core_reset", "+test=ring_reset", "+test=ring_errors"]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpc_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_band_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

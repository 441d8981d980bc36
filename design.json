{
  "top": "blenheim_dpc",
  "files": [
    "rtl/blenheim_dpc.v",
    "rtl/clock_gate.v",
    "rtl/config_registers.v",
    "rtl/context_switch.v",
    "rtl/defect_lookup.v",
    "rtl/defect_tracker.v",
    "rtl/line_buffers.v",
    "rtl/pixel_lane.v",
    "rtl/raw_input.v",
    "rtl/rgb_output.v",
    "rtl/ring_node.v",
    "rtl/sram_context.v",
    "rtl/sram_line_buffer.v",
    "rtl/sram_statistics.v",
    "rtl/sram_tracker.v",
    "rtl/statistics.v",
    "rtl/sync_2ff.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "blenheim_dpc_tb",
    "files": [
      "tb/blenheim_dpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=defects",
      "+test=learning",
      "+test=statistics",
      "+test=stripes",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_errors",
      "+test=saturation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
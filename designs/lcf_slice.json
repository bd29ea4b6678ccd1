{
  "top": "lcf_slice",
  "files": [
    "rtl/lcf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/lowest_one.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_128x64.sv",
    "rtl/eng_ingress.sv",
    "rtl/entry_reserve.sv",
    "rtl/ingress_arbiter.sv",
    "rtl/merge_cam.sv",
    "rtl/miss_queue.sv",
    "rtl/slice_events.sv",
    "rtl/waiter_list.sv",
    "rtl/line_buffer.sv",
    "rtl/distributor_lane.sv",
    "rtl/distributor.sv",
    "rtl/lcf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lcf_slice_tb",
    "files": [
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeram7_128x64.sv",
      "model/lcf_model_pkg.sv",
      "build/bench_src/tb/lcf_slice_tb.sv"
    ],
    "inc": [
      "build/bench_src/tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=merge +seed=1",
      "+test=entries +seed=1",
      "+test=pool +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=credit_hold +seed=1",
      "+test=credit_pair +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lcf_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

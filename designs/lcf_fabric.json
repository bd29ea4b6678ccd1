{
  "top": "lcf_fabric",
  "files": [
    "rtl/lcf_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_root.sv",
    "rtl/distributor.sv",
    "rtl/distributor_lane.sv",
    "rtl/eng_ingress.sv",
    "rtl/entry_reserve.sv",
    "rtl/event_counters.sv",
    "rtl/ingress_arbiter.sv",
    "rtl/lcf_fabric.sv",
    "rtl/lcf_slice.sv",
    "rtl/line_buffer.sv",
    "rtl/lowest_one.sv",
    "rtl/merge_cam.sv",
    "rtl/miss_queue.sv",
    "rtl/request_xbar.sv",
    "rtl/reset_sequencer.sv",
    "rtl/reset_sync.sv",
    "rtl/response_xbar.sv",
    "rtl/round_robin.sv",
    "rtl/skid_buffer.sv",
    "rtl/slice_events.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/waiter_list.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lcf_fabric_tb",
    "files": [
      "model/lcf_model_pkg.sv",
      "build/bench_src/tb/fabric/fabric_tb_pkg.sv",
      "build/bench_src/tb/lcf_fabric_tb.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeram7_128x64.sv"
    ],
    "inc": [
      "build/bench_src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=shared_stale",
      "+test=axi",
      "+test=resets",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cfg_phase_hold",
      "+test=credit_hold",
      "+test=cfg_reset_held",
      "+test=credit_pair"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lcf_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64",
    "lcf_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_lookup_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

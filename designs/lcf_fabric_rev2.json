{
  "top": "lcf_fabric",
  "files": [
    "build/rev2_src/rtl/lcf_pkg.sv",
    "build/rev2_src/rtl/axi_regs.sv",
    "build/rev2_src/rtl/clock_gate.sv",
    "build/rev2_src/rtl/clock_mux.sv",
    "build/rev2_src/rtl/clock_root.sv",
    "build/rev2_src/rtl/distributor.sv",
    "build/rev2_src/rtl/distributor_lane.sv",
    "build/rev2_src/rtl/eng_ingress.sv",
    "build/rev2_src/rtl/entry_reserve.sv",
    "build/rev2_src/rtl/event_counters.sv",
    "build/rev2_src/rtl/ingress_arbiter.sv",
    "build/rev2_src/rtl/lcf_fabric.sv",
    "build/rev2_src/rtl/lcf_slice.sv",
    "build/rev2_src/rtl/line_buffer.sv",
    "build/rev2_src/rtl/lowest_one.sv",
    "build/rev2_src/rtl/merge_cam.sv",
    "build/rev2_src/rtl/miss_queue.sv",
    "build/rev2_src/rtl/request_xbar.sv",
    "build/rev2_src/rtl/reset_sequencer.sv",
    "build/rev2_src/rtl/reset_sync.sv",
    "build/rev2_src/rtl/response_xbar.sv",
    "build/rev2_src/rtl/round_robin.sv",
    "build/rev2_src/rtl/skid_buffer.sv",
    "build/rev2_src/rtl/slice_events.sv",
    "build/rev2_src/rtl/sram_128x64.sv",
    "build/rev2_src/rtl/sram_64x28.sv",
    "build/rev2_src/rtl/waiter_list.sv"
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
      "build/rev2_src/model/lcf_model_pkg.sv",
      "build/rev2_src/tb/fabric/fabric_tb_pkg.sv",
      "build/rev2_src/tb/lcf_fabric_tb.sv",
      "build/rev2_src/tb/models/fakeram7_64x28.sv",
      "build/rev2_src/tb/models/fakeram7_128x64.sv"
    ],
    "inc": [
      "build/rev2_src/tb"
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
      "+test=axi_map",
      "+test=credit_hold",
      "+test=cfg_reset_held"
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

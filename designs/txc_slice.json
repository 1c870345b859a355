{
  "top": "txc_slice",
  "files": [
    "rtl/txc_pkg.sv",
    "rtl/lib/txc_clock_gate.sv",
    "rtl/lib/txc_sram.sv",
    "rtl/slice_init.sv",
    "rtl/slice_input_queue.sv",
    "rtl/slice_lookup.sv",
    "rtl/slice_retire.sv",
    "rtl/slice_scan_scheduler.sv",
    "rtl/slice_scanner.sv",
    "rtl/slice_lap_queue.sv",
    "rtl/slice_sweep.sv",
    "rtl/slice_counters.sv",
    "rtl/slice_bist.sv",
    "rtl/txc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txc_tb",
    "files": [
      "rtl/lib/txc_sync.sv",
      "rtl/lib/txc_clock_mux.sv",
      "rtl/top_test_control.sv",
      "rtl/top_reset_control.sv",
      "rtl/top_dispatch_arbiter.sv",
      "rtl/top_input_port.sv",
      "rtl/top_slice_picker.sv",
      "rtl/top_event_queue.sv",
      "rtl/top_reclaim_merge.sv",
      "rtl/top_coalescer.sv",
      "rtl/top_update_stream.sv",
      "rtl/top_register_port.sv",
      "rtl/top_register_block.sv",
      "rtl/top_bist_controller.sv",
      "rtl/txc_top.sv",
      "model/txc_model.sv",
      "tb/txc_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency +then=bist,stale_lap_latency",
      "+test=random +seed=7",
      "+test=resets +seed=3",
      "+test=resets +seed=4 +period_ns=32 +reset_sweep",
      "+test=errors +then=registers,stale_lane_reissue",
      "+test=backpressure +seed=5",
      "+test=bist +mbist_fault=u_slice_3.u_map0.u_macro",
      "+test=bist +mbist_fault=u_slice_6.u_qstate.u_macro",
      "+test=review",
      "+test=stale_issued",
      "+test=stale_opened +then=doubles_few"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txc_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "sdc/txc_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_completions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

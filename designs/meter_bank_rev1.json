{
  "top": "meter_bank",
  "files": [
    "build/rev1/src/rtl/secded_pkg.sv",
    "build/rev1/src/rtl/secded_encode.sv",
    "build/rev1/src/rtl/secded_decode.sv",
    "build/rev1/src/rtl/bank_store.sv",
    "build/rev1/src/rtl/bank_refill.sv",
    "build/rev1/src/rtl/bank_bucket.sv",
    "build/rev1/src/rtl/bank_marker.sv",
    "build/rev1/src/rtl/bank_sweep.sv",
    "build/rev1/src/rtl/meter_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "policer_tb",
    "files": [
      "build/rev1/src/rtl/sync_2ff.sv",
      "build/rev1/src/rtl/reset_sync.sv",
      "build/rev1/src/rtl/lane_queue.sv",
      "build/rev1/src/rtl/arbiter.sv",
      "build/rev1/src/rtl/profile_store.sv",
      "build/rev1/src/rtl/crossbar.sv",
      "build/rev1/src/rtl/time_counter.sv",
      "build/rev1/src/rtl/result_return.sv",
      "build/rev1/src/rtl/ecc_monitor.sv",
      "build/rev1/src/rtl/init_ctrl.sv",
      "build/rev1/src/rtl/mgmt_port.sv",
      "build/rev1/src/rtl/mgmt_regs.sv",
      "build/rev1/src/rtl/policer.sv",
      "build/rev1/src/tb/policer_model_pkg.sv",
      "build/rev1/src/tb/policer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=management",
      "+test=tick0",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_both",
      "+test=starvation",
      "+test=precolor3"
    ]
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/meter_bank/config.mk",
    "sdc": [
      "constraints/meter_bank_func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev1/src/tb/policer_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "policer",
  "files": [
    "rtl/secded_pkg.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/bank_clock_gate.sv",
    "rtl/bank_store.sv",
    "rtl/bank_refill.sv",
    "rtl/bank_bucket.sv",
    "rtl/bank_marker.sv",
    "rtl/bank_sweep.sv",
    "rtl/meter_bank.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/lane_queue.sv",
    "rtl/arbiter.sv",
    "rtl/profile_store.sv",
    "rtl/crossbar.sv",
    "rtl/time_counter.sv",
    "rtl/result_return.sv",
    "rtl/ecc_monitor.sv",
    "rtl/init_ctrl.sv",
    "rtl/mgmt_port.sv",
    "rtl/mgmt_regs.sv",
    "rtl/policer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "policer_tb",
    "files": [
      "tb/policer_model_pkg.sv",
      "tb/policer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeregfile_128x64",
    "fakeram_256x128",
    "meter_bank"
  ],
  "flow": {
    "config": "flow/policer/config.mk",
    "sdc": [
      "constraints/policer_1g25_func.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/policer_model_pkg.sv",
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

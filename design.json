{
  "top": "dte",
  "files": [
    "rtl/dte_pkg.sv",
    "rtl/dte_clock_gate.sv",
    "rtl/dte_bank_sram.sv",
    "rtl/dte_logq_sram.sv",
    "rtl/dte_evtq_sram.sv",
    "rtl/dte_ingress.sv",
    "rtl/dte_group.sv",
    "rtl/dte_req_xbar.sv",
    "rtl/dte_bank.sv",
    "rtl/dte_ack_xbar.sv",
    "rtl/dte_counter.sv",
    "rtl/dte_config.sv",
    "rtl/dte_flush.sv",
    "rtl/dte_events.sv",
    "rtl/dte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dte_tb",
    "files": [
      "tb/dte_ref.sv",
      "tb/dte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=reset",
      "+test=collide",
      "+test=granularity",
      "+test=backpressure",
      "+test=counter",
      "+test=harvest",
      "+test=close_stall",
      "+test=evict_recount",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dte_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dte_func.sdc"
    ]
  },
  "goal": {
    "figure": "lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Enhancing State Retention with Energy-Efficient Memory Tracing in Intermittent Systems"
    ]
  }
}

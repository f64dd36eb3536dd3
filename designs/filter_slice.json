{
  "top": "filter_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/presence_ram.sv",
    "rtl/lru_ram.sv",
    "rtl/slice_*.sv",
    "rtl/filter_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sf_tb",
    "files": [
      "rtl/top_*.sv",
      "rtl/snoop_filter.sv",
      "tb/sf_random.sv",
      "tb/sf_ref_model.sv",
      "tb/rc_agent.sv",
      "tb/fab_agent.sv",
      "tb/ioc_agent.sv",
      "tb/reg_driver.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +period_ns=1.052",
      "+test=throughput +period_ns=1.052",
      "+test=misspath +period_ns=1.052",
      "+test=latency +period_ns=1.052",
      "+test=collide +period_ns=1.052",
      "+test=table +period_ns=1.052",
      "+test=order +period_ns=1.052",
      "+test=parity +period_ns=1.052",
      "+test=core_reset +period_ns=1.052",
      "+test=reg_reset +period_ns=1.176",
      "+test=random +seed=1 +period_ns=1.052",
      "+test=stress +seed=2 +period_ns=1.052"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/filter_slice/config.mk",
    "sdc": [
      "constraints/filter_slice.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

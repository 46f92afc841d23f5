{
  "top": "stq_bank",
  "files": [
    "rtl/stq_pkg.sv",
    "rtl/stq_sram_32x46.sv",
    "rtl/bank_cam.sv",
    "rtl/bank_entries.sv",
    "rtl/bank_data.sv",
    "rtl/bank_rdy.sv",
    "rtl/stq_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stq_top_tb",
    "files": [
      "rtl/stq_sync.sv",
      "rtl/top_rst.sv",
      "rtl/top_ldin.sv",
      "rtl/top_alloc.sv",
      "rtl/top_wr.sv",
      "rtl/top_bcast.sv",
      "rtl/top_sel.sv",
      "rtl/top_lane_hub.sv",
      "rtl/top_lane_link.sv",
      "rtl/top_merge.sv",
      "rtl/top_drain.sv",
      "rtl/top_regs.sv",
      "rtl/stq_top.sv",
      "tb/stq_model_pkg.sv",
      "tb/stq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=kill",
      "+test=writes",
      "+test=conflict",
      "+test=drain_hold",
      "+test=taint",
      "+test=full",
      "+test=parity",
      "+test=regs",
      "+test=reset",
      "+test=bank"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/stq_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/stq_bank.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "stq_top",
  "files": [
    "rtl/stq_pkg.sv",
    "rtl/stq_sync.sv",
    "rtl/stq_sram_32x46.sv",
    "rtl/bank_cam.sv",
    "rtl/bank_entries.sv",
    "rtl/bank_data.sv",
    "rtl/bank_rdy.sv",
    "rtl/stq_bank.sv",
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
    "rtl/stq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rp_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stq_top_tb",
    "files": [
      "tb/stq_model_pkg.sv",
      "tb/stq_top_tb.sv"
    ],
    "inc": [],
    "data": [],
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
    "fakeregfile_32x46",
    "stq_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/stq_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

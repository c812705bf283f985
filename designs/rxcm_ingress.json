{
  "top": "rxcm_ingress",
  "files": [
    "rtl/rxcm_pkg.sv",
    "rtl/rxcm_ram_128x64.sv",
    "rtl/rxcm_clock_gate.sv",
    "rtl/rxcm_sync.sv",
    "rtl/ing_parse.sv",
    "rtl/ing_ecrc.sv",
    "rtl/ing_ecrc_slice.sv",
    "rtl/ing_map.sv",
    "rtl/ing_tag.sv",
    "rtl/ing_tag_read.sv",
    "rtl/ing_stream.sv",
    "rtl/ing_credit.sv",
    "rtl/rxcm_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxcm_tb",
    "files": [
      "rtl/bank_profiles.sv",
      "rtl/bank_limits.sv",
      "rtl/bank_lists.sv",
      "rtl/bank_pick.sv",
      "rtl/bank_admit.sv",
      "rtl/bank_store.sv",
      "rtl/bank_deliver.sv",
      "rtl/rxcm_bank.sv",
      "rtl/top_reset_sync.sv",
      "rtl/top_returns.sv",
      "rtl/top_fanout.sv",
      "rtl/top_merge_arbiter.sv",
      "rtl/top_merge.sv",
      "rtl/top_reg_port.sv",
      "rtl/top_config_register.sv",
      "rtl/top_capacity.sv",
      "rtl/top_regs.sv",
      "rtl/rxcm_top.sv",
      "tb/rxcm_tb_pkg.sv",
      "tb/rxcm_tb_if.sv",
      "tb/rxcm_tb_model.sv",
      "tb/rxcm_tb_bench.sv",
      "tb/rxcm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "instance": "dut.u_ingress",
    "plusargs": [
      "+test=workload",
      "+test=header_only",
      "+test=latency",
      "+test=ordering",
      "+test=completions",
      "+test=errors",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=races",
      "+test=credit",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rxcm_tb_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxcm_ingress/config.mk",
    "sdc": [
      "flow/sdc/rxcm_ingress.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

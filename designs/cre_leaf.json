{
  "top": "cre_leaf",
  "files": [
    "rtl/cre_leaf.sv",
    "rtl/cre_leaf_arbiter.sv",
    "rtl/cre_leaf_fifo.sv",
    "rtl/cre_leaf_forward.sv",
    "rtl/cre_leaf_meta_update.sv",
    "rtl/cre_leaf_tag_loop.sv",
    "rtl/cre_fp32_add.sv",
    "rtl/cre_compound_add.sv",
    "rtl/cre_lzc.sv",
    "rtl/cre_fp_align.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_sram_128x64.sv"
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
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "cre_tb",
    "files": [
      "rtl/cre_ahb_slave.sv",
      "rtl/cre_bf16_round.sv",
      "rtl/cre_config_crossing_core.sv",
      "rtl/cre_egress_port.sv",
      "rtl/cre_error_counters.sv",
      "rtl/cre_ingress_port.sv",
      "rtl/cre_reset_sync.sv",
      "rtl/cre_spine.sv",
      "rtl/cre_spine_arbiter.sv",
      "rtl/cre_spine_buffer.sv",
      "rtl/cre_spine_done.sv",
      "rtl/cre_spine_egress.sv",
      "rtl/cre_spine_merge.sv",
      "rtl/cre_sync.sv",
      "rtl/cre_top.sv",
      "tb/cre_tb_fp.sv",
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=masks",
      "+test=errors",
      "+test=stall",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=mask_race",
      "+test=model_cases",
      "+test=result_backlog"
    ],
    "instance": "dut.u_leaf0"
  },
  "spec": "doc/plan.rst",
  "model": "model/cre_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cre_leaf/config.mk",
    "sdc": [
      "constraints/cre_leaf.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

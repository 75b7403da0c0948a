{
  "top": "cre_top",
  "files": [
    "rtl/cre_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cre_tb",
    "files": [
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cre_model.py",
  "macros": [
    "fakeregfile_128x64",
    "cre_leaf",
    "cre_spine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cre_top/config.mk",
    "sdc": [
      "constraints/cre_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
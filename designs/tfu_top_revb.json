{
  "top": "tfu_top",
  "files": [
    "build/revb/rtl/common/*.sv",
    "build/revb/rtl/bank/*.sv",
    "build/revb/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfu_top_tb",
    "files": [
      "build/revb/tb/tfu_top_*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/revb/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=allhit",
      "+test=missburst",
      "+test=splits",
      "+test=pressure",
      "+test=address",
      "+test=coalesce_revb +cases=build/revb/tests/cases",
      "+test=config +hclk_ps=2573",
      "+test=stall",
      "+test=core_reset",
      "+test=fabric_reset +hclk_ps=2417 +hclk_phase_ps=700",
      "+test=resets +hclk_ps=2531 +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tfu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "tfu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tfu_top/config.mk",
    "sdc": [
      "constraints/tfu_top_func.sdc"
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

{
  "top": "tfu_bank",
  "files": [
    "rtl/common/tfu_sram_64x256.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tfu_bank_tb",
    "files": [
      "tb/tfu_bank_*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=locked +seed=3",
      "+test=merge +seed=4",
      "+test=invalidate +seed=5",
      "+test=depth +seed=6",
      "+test=slots +seed=7",
      "+test=plru +seed=8",
      "+test=reset_mid +seed=9",
      "+test=lock_release +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tfu_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tfu_bank/config.mk",
    "sdc": [
      "constraints/tfu_bank_func.sdc"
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

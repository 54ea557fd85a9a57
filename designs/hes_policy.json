{
  "top": "hes_policy",
  "files": [
    "rtl/hes_pkg.sv",
    "rtl/common/*.sv",
    "rtl/policy/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "guayas_hes_tb",
    "files": [
      "rtl/lane/*.sv",
      "rtl/top/*.sv",
      "tb/guayas_hes_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_policy",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=updates",
      "+test=ecc",
      "+test=packing",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=ahb",
      "+test=arbitration",
      "+test=mixed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hes_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hes_policy/config.mk",
    "sdc": [
      "constraints/hes_policy.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Priority scheduling and buffer management for ATM traffic shaping"
    ]
  }
}

{
  "top": "guayas_hes",
  "files": [
    "rtl/hes_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/policy/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "guayas_hes_tb",
    "files": [
      "tb/guayas_hes_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "fakeram_256x128",
    "hes_lane",
    "hes_policy"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/guayas_hes/config.mk",
    "sdc": [
      "constraints/guayas_hes.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_headers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 8754, IPv6 Segment Routing Header (SRH)",
      "RFC 8986, Segment Routing over IPv6 (SRv6) Network Programming",
      "Priority scheduling and buffer management for ATM traffic shaping"
    ]
  }
}

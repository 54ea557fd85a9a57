{
  "top": "hes_lane",
  "files": [
    "rtl/hes_pkg.sv",
    "rtl/common/hes_clock_gate.sv",
    "rtl/common/hes_sram_256x128.sv",
    "rtl/lane/*.sv"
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
      "rtl/common/hes_reset_sync.sv",
      "rtl/common/hes_sync.sv",
      "rtl/common/hes_sram_256x64.sv",
      "rtl/policy/*.sv",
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
    "instance": "dut.u_lane0",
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
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hes_lane/config.mk",
    "sdc": [
      "constraints/hes_lane.func.sdc"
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
      "RFC 8986, Segment Routing over IPv6 (SRv6) Network Programming"
    ]
  }
}

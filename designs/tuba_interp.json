{
  "top": "tuba_interp",
  "files": [
    "rtl/common/tuba_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/repeater.sv",
    "rtl/common/sram_*.sv",
    "rtl/interp/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tuba_sfg_tb",
    "files": [
      "rtl/gen/*.sv",
      "rtl/top/*.sv",
      "tb/tuba_sfg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_interp0",
    "plusargs": [
      "+test=workload",
      "+test=reset_traffic +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/interpolator.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tuba_interp.func.sdc"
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

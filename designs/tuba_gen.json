{
  "top": "tuba_gen",
  "files": [
    "rtl/common/tuba_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_*.sv",
    "rtl/gen/*.sv"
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
      "rtl/common/repeater.sv",
      "rtl/interp/*.sv",
      "rtl/top/*.sv",
      "tb/tuba_sfg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_gen",
    "plusargs": [
      "+test=workload",
      "+test=grants",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/generator.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tuba_gen.func.sdc"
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

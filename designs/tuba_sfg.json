{
  "top": "tuba_sfg",
  "files": [
    "rtl/common/tuba_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/repeater.sv",
    "rtl/common/sram_*.sv",
    "rtl/gen/*.sv",
    "rtl/interp/*.sv",
    "rtl/top/*.sv"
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
      "tb/tuba_sfg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=pattern",
      "+test=errors",
      "+test=backpressure",
      "+test=reset_traffic +seed=1",
      "+test=reset_traffic +seed=2",
      "+test=underrun",
      "+test=restart +seed=1 +verilator+rand+reset+2",
      "+test=restart +seed=2",
      "+test=stop",
      "+test=grants"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vectors.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "tuba_gen",
    "tuba_interp"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tuba_sfg.func.sdc"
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

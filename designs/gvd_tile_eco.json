{
  "top": "gvd_tile",
  "files": [
    "build/eco/src/rtl/common/gvd_clock_gate.sv",
    "build/eco/src/rtl/tile/gvd_pkg.sv",
    "build/eco/src/rtl/tile/gvd_acs.sv",
    "build/eco/src/rtl/tile/gvd_branch_estimate.sv",
    "build/eco/src/rtl/tile/gvd_branch_metric.sv",
    "build/eco/src/rtl/tile/gvd_coefficients.sv",
    "build/eco/src/rtl/tile/gvd_lms.sv",
    "build/eco/src/rtl/tile/gvd_lookahead.sv",
    "build/eco/src/rtl/tile/gvd_output_stage.sv",
    "build/eco/src/rtl/tile/gvd_partial_sum.sv",
    "build/eco/src/rtl/tile/gvd_register_port.sv",
    "build/eco/src/rtl/tile/gvd_subset_metrics.sv",
    "build/eco/src/rtl/tile/gvd_survivor_memory.sv",
    "build/eco/src/rtl/tile/gvd_symbol_map.sv",
    "build/eco/src/rtl/tile/gvd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gvd_tile_tb",
    "files": [
      "build/eco/src/tb/gvd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=gaps +cases=build/eco/src/tests/cases",
      "+test=reset +cases=build/eco/src/tests/cases",
      "+test=regmap +cases=build/eco/src/tests/cases",
      "+test=collide +cases=build/eco/src/tests/cases",
      "+test=saturate +cases=build/eco/src/tests/cases",
      "+test=wrap +cases=build/eco/src/tests/cases",
      "+test=ties +cases=build/eco/src/tests/cases",
      "+test=converge +cases=build/eco/src/tests/cases",
      "+test=clipped +cases=build/eco/src/tests/cases",
      "+test=unclipped +cases=build/eco/src/tests/cases",
      "+test=limits +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/gvd_model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gvd_tile.mk",
    "sdc": [
      "constraints/gvd_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_bits_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

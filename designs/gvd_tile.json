{
  "top": "gvd_tile",
  "files": [
    "rtl/common/gvd_clock_gate.sv",
    "rtl/tile/gvd_pkg.sv",
    "rtl/tile/gvd_acs.sv",
    "rtl/tile/gvd_branch_estimate.sv",
    "rtl/tile/gvd_branch_metric.sv",
    "rtl/tile/gvd_coefficients.sv",
    "rtl/tile/gvd_lms.sv",
    "rtl/tile/gvd_lookahead.sv",
    "rtl/tile/gvd_output_stage.sv",
    "rtl/tile/gvd_partial_sum.sv",
    "rtl/tile/gvd_register_port.sv",
    "rtl/tile/gvd_subset_metrics.sv",
    "rtl/tile/gvd_survivor_memory.sv",
    "rtl/tile/gvd_symbol_map.sv",
    "rtl/tile/gvd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "tb/gvd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=reset",
      "+test=regmap",
      "+test=collide",
      "+test=saturate",
      "+test=wrap",
      "+test=ties",
      "+test=converge",
      "+test=clipped",
      "+test=unclipped",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gvd_model/tile.py",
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

{
  "top": "gvd_top",
  "files": [
    "rtl/common/gvd_clock_gate.sv",
    "rtl/common/gvd_sync.sv",
    "rtl/common/gvd_reset_sync.sv",
    "rtl/common/gvd_sram_128x64.sv",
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
    "rtl/tile/gvd_tile.sv",
    "rtl/top/gvd_reset_ctrl.sv",
    "rtl/top/gvd_feeder.sv",
    "rtl/top/gvd_fifo.sv",
    "rtl/top/gvd_agent.sv",
    "rtl/top/gvd_cfg_handler.sv",
    "rtl/top/gvd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gvd_top_tb",
    "files": [
      "tb/gvd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=deskew",
      "+test=config",
      "+test=core_reset",
      "+test=core_reset_held",
      "+test=fabric_reset",
      "+test=fifo_full",
      "+test=gaps",
      "+test=deskew_live",
      "+test=clipped"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gvd_model/top.py",
  "macros": [
    "fakeregfile_128x64",
    "gvd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gvd_top.mk",
    "sdc": [
      "constraints/gvd_top.func.sdc"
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

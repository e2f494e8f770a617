{
  "top": "mlse_top",
  "files": [
    "build/eco1/src/rtl/common/mlse_clock_gate.sv",
    "build/eco1/src/rtl/common/mlse_clock_mux.sv",
    "build/eco1/src/rtl/common/mlse_ring_node.sv",
    "build/eco1/src/rtl/common/mlse_sync.sv",
    "build/eco1/src/rtl/tile/mlse_acs_step.sv",
    "build/eco1/src/rtl/tile/mlse_branch_metric.sv",
    "build/eco1/src/rtl/tile/mlse_decision.sv",
    "build/eco1/src/rtl/tile/mlse_delay_line.sv",
    "build/eco1/src/rtl/tile/mlse_leadin_slicer.sv",
    "build/eco1/src/rtl/tile/mlse_pair.sv",
    "build/eco1/src/rtl/tile/mlse_reliability.sv",
    "build/eco1/src/rtl/tile/mlse_second_tap.sv",
    "build/eco1/src/rtl/tile/mlse_slicer.sv",
    "build/eco1/src/rtl/tile/mlse_tap_products.sv",
    "build/eco1/src/rtl/tile/mlse_tile.sv",
    "build/eco1/src/rtl/tile/mlse_tile_config.sv",
    "build/eco1/src/rtl/tile/mlse_trellis.sv",
    "build/eco1/src/rtl/top/mlse_top.sv",
    "build/eco1/src/rtl/top/mlse_top_config.sv",
    "build/eco1/src/rtl/top/mlse_top_delay.sv",
    "build/eco1/src/rtl/top/mlse_top_gearbox.sv",
    "build/eco1/src/rtl/top/mlse_top_input.sv",
    "build/eco1/src/rtl/top/mlse_top_rate.sv",
    "build/eco1/src/rtl/top/mlse_top_reset.sv",
    "build/eco1/src/rtl/top/mlse_top_slip_counter.sv",
    "build/eco1/src/rtl/top/mlse_top_weakest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.205,
      "target_ns": 1.205
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_top_tb",
    "files": [
      "tb/mlse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=eco1/align",
      "+test=burst_edges",
      "+test=commit_traffic",
      "+test=eco1/core_reset",
      "+test=eco1/half_rate",
      "+test=idle_ring",
      "+test=noiseless",
      "+test=eco1/rate_change",
      "+test=ring_access",
      "+test=eco1/ring_reset",
      "+test=window_edges",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/mlse_model.py",
  "macros": [
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/mlse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Advanced MLSE with Simple Soft Output Achieving High NGMI for SD-FEC in IM-DD Transmission with Severe Bandwidth Limitation"
    ]
  }
}

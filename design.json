{
  "top": "mlse_top",
  "files": [
    "rtl/common/mlse_clock_gate.sv",
    "rtl/common/mlse_clock_mux.sv",
    "rtl/common/mlse_ring_node.sv",
    "rtl/common/mlse_sync.sv",
    "rtl/tile/mlse_acs_step.sv",
    "rtl/tile/mlse_branch_metric.sv",
    "rtl/tile/mlse_decision.sv",
    "rtl/tile/mlse_delay_line.sv",
    "rtl/tile/mlse_leadin_slicer.sv",
    "rtl/tile/mlse_pair.sv",
    "rtl/tile/mlse_reliability.sv",
    "rtl/tile/mlse_second_tap.sv",
    "rtl/tile/mlse_slicer.sv",
    "rtl/tile/mlse_tap_products.sv",
    "rtl/tile/mlse_tile.sv",
    "rtl/tile/mlse_tile_config.sv",
    "rtl/tile/mlse_trellis.sv",
    "rtl/top/mlse_top.sv",
    "rtl/top/mlse_top_config.sv",
    "rtl/top/mlse_top_delay.sv",
    "rtl/top/mlse_top_gearbox.sv",
    "rtl/top/mlse_top_input.sv",
    "rtl/top/mlse_top_rate.sv",
    "rtl/top/mlse_top_reset.sv",
    "rtl/top/mlse_top_slip_counter.sv",
    "rtl/top/mlse_top_weakest.sv"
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
      "+test=align",
      "+test=burst_edges",
      "+test=commit_traffic",
      "+test=core_reset",
      "+test=half_rate",
      "+test=idle_ring",
      "+test=noiseless",
      "+test=rate_change",
      "+test=ring_access",
      "+test=ring_reset",
      "+test=window_edges",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/grade_830mhz.sdc",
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

{
  "top": "mlse_tile",
  "files": [
    "rtl/common/mlse_clock_gate.sv",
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
    "rtl/tile/mlse_trellis.sv"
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
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mlse_top_tb",
    "files": [
      "rtl/common/mlse_clock_mux.sv",
      "rtl/top/mlse_top.sv",
      "rtl/top/mlse_top_config.sv",
      "rtl/top/mlse_top_delay.sv",
      "rtl/top/mlse_top_gearbox.sv",
      "rtl/top/mlse_top_input.sv",
      "rtl/top/mlse_top_rate.sv",
      "rtl/top/mlse_top_reset.sv",
      "rtl/top/mlse_top_slip_counter.sv",
      "rtl/top/mlse_top_weakest.sv",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/mlse_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
    "data": [
      "tests/cases"
    ],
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_830mhz.sdc",
      "constraints/mlse_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

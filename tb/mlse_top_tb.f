rtl/common/mlse_clock_gate.sv
rtl/common/mlse_clock_mux.sv
rtl/common/mlse_ring_node.sv
rtl/common/mlse_sync.sv
rtl/tile/mlse_acs_step.sv
rtl/tile/mlse_branch_metric.sv
rtl/tile/mlse_decision.sv
rtl/tile/mlse_delay_line.sv
rtl/tile/mlse_leadin_slicer.sv
rtl/tile/mlse_pair.sv
rtl/tile/mlse_reliability.sv
rtl/tile/mlse_second_tap.sv
rtl/tile/mlse_slicer.sv
rtl/tile/mlse_tap_products.sv
rtl/tile/mlse_tile.sv
rtl/tile/mlse_tile_config.sv
rtl/tile/mlse_trellis.sv
rtl/top/mlse_top.sv
rtl/top/mlse_top_config.sv
rtl/top/mlse_top_delay.sv
rtl/top/mlse_top_gearbox.sv
rtl/top/mlse_top_input.sv
rtl/top/mlse_top_rate.sv
rtl/top/mlse_top_reset.sv
rtl/top/mlse_top_slip_counter.sv
rtl/top/mlse_top_weakest.sv
tb/models/ICGx1_ASAP7_75t_L.v
tb/models/INVx2_ASAP7_75t_L.v
tb/models/AO22x2_ASAP7_75t_L.v
tb/mlse_top_tb.sv
tb/eco1/mlse_top_slip_checks.sv
tb/eco1/mlse_top_slip_bind.sv

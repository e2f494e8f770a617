../../../rtl/common/mlse_clock_gate.sv
../../../rtl/common/mlse_sync.sv
../../../rtl/common/mlse_ring_node.sv
../../../rtl/tile/mlse_tile_config.sv
../../../rtl/top/mlse_top_config.sv
../../../tb/models/ICGx1_ASAP7_75t_L.v
ring_tb.sv

../../../rtl/common/mlse_clock_gate.sv
../../../rtl/top/mlse_top_input.sv
../../../tb/models/ICGx1_ASAP7_75t_L.v
input_tb.sv

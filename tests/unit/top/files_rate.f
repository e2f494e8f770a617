../../../rtl/common/mlse_clock_gate.sv
../../../rtl/top/mlse_top_rate.sv
../../../tb/models/ICGx1_ASAP7_75t_L.v
rate_tb.sv

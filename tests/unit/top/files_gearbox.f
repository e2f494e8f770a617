../../../rtl/common/mlse_clock_gate.sv
../../../rtl/top/mlse_top_weakest.sv
../../../rtl/top/mlse_top_gearbox.sv
../../../tb/models/ICGx1_ASAP7_75t_L.v
gearbox_tb.sv

../../../rtl/common/mlse_clock_gate.sv
../../../rtl/common/mlse_sync.sv
../../../rtl/top/mlse_top_slip_counter.sv
../../../rtl/top/mlse_top_config.sv
../../../tb/models/ICGx1_ASAP7_75t_L.v
../../../tb/eco1/mlse_top_slip_checks.sv
../../../tb/eco1/mlse_top_slip_bind.sv
slip_tb.sv

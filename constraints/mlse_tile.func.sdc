# mlse_tile functional mode

# grade
# A grade file read ahead of this one sets the period and every figure derived from it.
foreach grade_figure {core_period tile_port_delay core_crossing_bound} {
    if {![info exists $grade_figure]} { error "read a grade file first: $grade_figure is not set" }
}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 36 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 36 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan off. The tile has no test_mode port, and scan_en is low whenever the functional clocks run.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# core ports
# Every core port is registered at the pin, and the top owns 60% of the period on each side.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {win_valid win_sample[*] core_rst_n scan_in[0]}]
set core_outputs [get_ports {dec_valid dec_bit[*] dec_rel[*] cfg_loaded scan_out[0]}]
set_input_delay {*}$core -max $tile_port_delay $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $tile_port_delay $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ring ports
# The tile keeps 40% of the ring period, as it does of the core period.
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*] ring_rst_n scan_in[1]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*] scan_out[1]}]
set_input_delay {*}$ring -max 6000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 6000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# crossings
set first_stages [get_pins {*.stage1*/D}]
set shadows [get_cells {*.shadow_* *.g_shadow_nl*}]

# Bound the commit toggle and the ring reset on their way into the core-side synchronizers to one core period,
# without hold, because the ring and core clocks are asynchronous and the synchronizer takes their metastability.
set_max_delay $core_crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $first_stages
set_false_path -hold -from [get_clocks ring_clk] -to $first_stages

# Bound the acknowledge toggle and the status bits on their way into the ring-side synchronizers to one core
# period, without hold, for the same reason.
set_max_delay $core_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $first_stages
set_false_path -hold -from [get_clocks core_clk] -to $first_stages

# Bound the shadow-to-active copy to one core period, without hold. The copy waits for the commit toggle to pass
# the core-side synchronizer, and the ring side writes no shadow while a commit is pending, so the shadows are
# steady for at least two core cycles before the active registers take them.
set_max_delay $core_crossing_bound -ignore_clock_latency -from $shadows -to [get_clocks core_clk]
set_false_path -hold -from $shadows -to [get_clocks core_clk]

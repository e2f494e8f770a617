# mlse_top functional mode

# Grade
# A grade file read ahead of this one sets the period and every figure derived from it.
foreach grade_figure {core_period equalizer_delay fec_delay core_crossing_bound} {
    if {![info exists $grade_figure]} { error "read a grade file first: $grade_figure is not set" }
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold the test controls at their functional values, so that the clock muxes pass core_clk and ring_clk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Equalizer and FEC interfaces
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set equalizer_inputs [get_ports {eq_valid eq_sample[*] eq_align_lock eq_align_phase[*]}]
set_input_delay {*}$core_outside -max $equalizer_delay $equalizer_inputs
set_input_delay {*}$core_outside -min 0 $equalizer_inputs
set fec_outputs [get_ports {fec_valid[*] fec_data[*] fec_min_rel[*] fec_weak_idx[*]}]
set_output_delay {*}$core_outside -max $fec_delay $fec_outputs
set_output_delay {*}$core_outside -min 0 $fec_outputs

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# Both resets are asynchronous and enter two-flop synchronizers, so only the wire to the first stage is bounded, to
# one period of the clock that samples it.
set_max_delay $core_crossing_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossings
# The commit toggle and the ring reset pass two-flop synchronizers, and the shadow copy is qualified by the
# synchronized toggle, so the data must settle within one core period of leaving the ring domain.
set_max_delay $core_crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge toggle and the status bits pass two-flop synchronizers in the ring domain, and are bounded alike.
set_max_delay $core_crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan ports
# Each scan pin is timed against the tree that its chain shifts on, with that clock's budget: chains 0 to 8 are on
# the core tree, chains 9 and 10 on the ring tree. scan_clk reaches only the deselected leg of the clock muxes.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8]}]
set_input_delay {*}$core_outside -max $equalizer_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $fec_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set ring_scan_inputs [get_ports {scan_in[9] scan_in[10] scan_clk}]
set ring_scan_outputs [get_ports {scan_out[9] scan_out[10]}]
set_input_delay {*}$ring_outside -max 4500 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs
# The scan flops select their functional inputs in this mode, so nothing that enters at scan_in or leaves at
# scan_out is captured.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

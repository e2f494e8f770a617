# mlse_top functional mode

# Clocks
create_clock -name core_clk -period 1205 [get_ports core_clk]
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
set_input_delay {*}$core_outside -max 480 $equalizer_inputs
set_input_delay {*}$core_outside -min 0 $equalizer_inputs
set fec_outputs [get_ports {fec_valid[*] fec_data[*] fec_min_rel[*] fec_weak_idx[*]}]
set_output_delay {*}$core_outside -max 600 $fec_outputs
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
set_max_delay 1205 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossings
# The commit toggle and the ring reset pass two-flop synchronizers, and the shadow copy is qualified by the
# synchronized toggle, so the data must settle within one core period of leaving the ring domain.
set_max_delay 1205 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The acknowledge toggle and the status bits pass two-flop synchronizers in the ring domain, and are bounded alike.
set_max_delay 1205 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan ports
# The chains shift only in shift mode. Here the scan pins get the ring host's budget, so that each path through
# them stays bounded, by the crossing limits where a chain sits on the core tree. scan_clk reaches only the
# deselected leg of the clock muxes.
set scan_inputs [get_ports {scan_in[*] scan_clk}]
set_input_delay {*}$ring_outside -max 4500 $scan_inputs
set_input_delay {*}$ring_outside -min 0 $scan_inputs
set_output_delay {*}$ring_outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[*]}]

# mlse_top scan capture cycle

# Clocks
# scan_clk reaches the core and ring trees through the two clock muxes, as in shift mode, so both trees take every
# capture edge.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Select scan_clk at both clock muxes and the functional input at every scan flop. Every clock gate follows its own
# enable, because its test enable is scan_en.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Scan chains
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4500 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester drives the functional inputs for the capture edge and strobes the functional outputs before it, with
# the scan pins' budget. core_clk and ring_clk reach only the deselected leg of the clock muxes.
set tester_inputs [get_ports {eq_valid eq_sample[*] eq_align_lock eq_align_phase[*] ring_in_valid ring_in_sof
    ring_in_data[*] core_clk ring_clk}]
set_input_delay {*}$scan_outside -max 4500 $tester_inputs
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set strobed_outputs [get_ports {fec_valid[*] fec_data[*] fec_min_rel[*] fec_weak_idx[*] ring_out_valid ring_out_sof
    ring_out_data[*]}]
set_output_delay {*}$scan_outside -max 4500 $strobed_outputs
set_output_delay {*}$scan_outside -min 0 $strobed_outputs

# Resets
# Both resets are asynchronous and enter two-flop synchronizers, so only the wire to the first stage is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# mlse_tile scan shift mode

# scan clock
# The top's clock muxes put the scan clock on both clock pins of the tile, and chains never mix the two trees.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ring_clk}]
set_clock_uncertainty -setup 36 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the flops in shift and every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ports
# The tile keeps 40% of the scan period on every port, as it does of the functional periods.
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$scan -max 6000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 6000 $outputs
set_output_delay {*}$scan -min 0 $outputs

# crossings between the trees
source constraints/mlse_tile.crossings.tcl

# The top delivers scan_clk to core_clk and ring_clk up to about 120 ps apart, in either direction from one tile
# to the next. Every register that ends a path between the two trees is a scan flop, which takes its scan input
# while scan_en is high, so in this mode no such register captures its functional input and the hold check on
# that input does not apply. scripts/check_crossing_ends.py proves each one a scan flop enabled by scan_en.
set_false_path -hold -to [get_pins [lmap register $tile_crossing_ends { string cat $register /D }]]

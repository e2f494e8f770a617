# Top global route

source [file dirname [info script]]/setup.tcl
read_db $build/6_1_cts.odb
read_timing_libraries
set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_wire_values
bar_cells
router_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# route
# Overflow stops the flow here, because detailed routing starts only from a clean global route.
set reports $build/reports
file mkdir $reports
global_route -guide_file $build/6_2_groute.guide -congestion_report_file $reports/6_2_groute_congestion.rpt -verbose

# timing on the global routes
# The constraints are read again on the routed estimates, so that the port delays count from the mean clock
# arrival as the routes give it.
estimate_parasitics -global_routing
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
report_worst_slack -max
report_worst_slack -min
report_tns

# repair what the routes changed
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 {*}$hold_repair_options
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_2_groute_congestion.rpt
global_connect

# report
estimate_parasitics -global_routing
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == mlse_tile"]]
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_checks -path_delay max -scenes $name -group_path_count 5 > $reports/6_2_groute_setup_$name.txt
    report_checks -path_delay min -scenes $name -group_path_count 5 > $reports/6_2_groute_hold_$name.txt
}
report_checks -path_delay max -scenes SS -to $tile_pins -group_path_count 5 > $reports/6_2_groute_to_tiles.txt
report_checks -path_delay max -scenes SS -from $tile_pins -group_path_count 5 > $reports/6_2_groute_from_tiles.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_2_groute_electrical.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# checkpoint
write_db $build/6_2_groute.odb
write_guides $build/6_2_groute.guide

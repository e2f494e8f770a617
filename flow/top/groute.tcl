# Top global route

source [file dirname [info script]]/setup.tcl
read_db $build/4_place.odb
read_timing_libraries
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# route
# Overflow is reported rather than fatal here, because the congestion map is what this step is for.
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/5_groute_congestion.rpt -allow_congestion -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == mlse_tile"]]
report_checks -path_delay max -group_path_count 10 > $reports/5_groute_setup.txt
report_checks -path_delay max -to $tile_pins -group_path_count 5 > $reports/5_groute_to_tiles.txt
report_checks -path_delay max -from $tile_pins -group_path_count 5 > $reports/5_groute_from_tiles.txt

# checkpoint
write_db $build/5_groute.odb
write_guides $build/5_groute.guide

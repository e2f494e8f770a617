# Top placement

source [file dirname [info script]]/setup.tcl
read_db $build/3_pdn.odb
read_timing_libraries
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# cells that repair may not use
# The xp cells crowd pins, scan flops and clock gates come only from the netlist, and RVT stays out of the mix.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFFHQx4_* DFFLQx4_*}]

# routing layers
# The top routes M1 to M7, and over a tile only on M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# port buffers
# buffer_ports passes over inputs under case analysis, so the two test controls get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port_name {test_mode scan_en} {
    insert_buffer -net [get_nets -of_objects [get_ports $port_name]] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${port_name}_input
}

# global placement
# The top's own cells fill under a tenth of the free rows, so a low density keeps the strips open for wires.
# Timing-driven placement added some 9,000 buffers to paths that met by 200 ps and tripled the overflow at the
# spine, so the placer follows routability alone and repair comes after it.
global_placement -routability_driven -density 0.2
estimate_parasitics -placement

# band blockages
# The partial blockages have steered global placement. The legalizer reads them as hard and would fail on the
# taps inside them, so they go now.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# electrical repair
# scan_en and test_mode are under case analysis in this mode, and their trees must still be built.
repair_design -case_ports -slew_margin 10 -cap_margin 10

# timing repair
repair_timing -setup -setup_margin 10 -max_utilization 60

# legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# placed timing at the slow corner
set reports $build/reports
file mkdir $reports
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == mlse_tile"]]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/4_place_setup.txt
report_checks -path_delay max -to $tile_pins -group_path_count 5 > $reports/4_place_to_tiles.txt
report_checks -path_delay max -from $tile_pins -group_path_count 5 > $reports/4_place_from_tiles.txt
report_checks -path_delay min -group_path_count 5 > $reports/4_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
report_design_area
report_worst_slack -max
report_tns
report_wns
report_checks -path_delay max -to $tile_pins -format end -group_path_count 1
report_checks -path_delay max -from $tile_pins -format end -group_path_count 1

# checkpoint
write_db $build/4_place.odb
write_def $build/4_place.def

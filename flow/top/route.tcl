# Top detailed route

source [file dirname [info script]]/setup.tcl
read_db $build/6_3_fill.odb
read_guides $build/6_2_groute.guide
read_timing_libraries
set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# route
set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/6_4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# antennas
# ASAP7's technology LEF states no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $reports/6_4_antenna.rpt]
puts "route: $antennas antenna violations"
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc $reports/6_4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    check_antennas -report_file $reports/6_4_antenna.rpt
}

# checkpoint
write_db $build/6_4_route.odb

# Tile detailed route and final views

source flow/tile/settings.tcl
read_db $build/6_2_groute.odb
source flow/common/platform.tcl
router_settings
source flow/common/modes.tcl

set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# route on the tracks
detailed_route -output_drc $build/6_3_route_drc.rpt -verbose 1

# check antennas
# The technology LEF states no antenna rules for ASAP7, so this finds nothing unless a rule is added.
set antennas [check_antennas -report_file $build/6_3_antenna.rpt]
if {$antennas} {
    repair_antennas
    detailed_route -output_drc $build/6_3_route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/6_3_antenna.rpt]
}
puts "route: $antennas antenna violations"

# count the markers left
detailed_route -check_only -output_drc $build/6_3_route_drc.rpt
set report [open $build/6_3_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route: $markers markers left"

# fill every gap in the rows
filler_placement $filler_cells
check_placement -verbose
global_connect

# check the wiring
set faults [check_wiring]
if {$faults} { error "route: $faults wiring faults" }

# write the final views before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $physical_cells $build/6_final.v

# extract and report at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach scene [get_scenes] { read_spef -corner [$scene name] $build/6_final.spef }
report_scenes $build/6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.rpt
report_clock_skew > $build/6_final_skew.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

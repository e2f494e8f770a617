# Tile placement

source flow/tile/settings.tcl
read_db $build/4_scan.odb
source flow/common/platform.tcl
router_settings
source flow/common/scan.tcl

read_sdc $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# place without chains
global_placement -timing_driven -density $place_density

# stitch the chains by place
# Chain 0 takes the flops of the core clock tree and chain 1 those of the ring tree, so no chain mixes trees.
set trees [flops_by_tree]
if {[lsort [dict keys $trees]] ne {core_clk ring_clk}} { error "scan: flops hang on [dict keys $trees]" }
set block [ord::get_db_block]
set stripe [expr {10.0 * [$block getDbUnitsPerMicron]}]
puts "scan: chain 0 holds [stitch_chain [order_by_location [dict get $trees core_clk] $stripe] {scan_in[0]} {scan_out[0]} BUFx2_ASAP7_75t_L] flops"
puts "scan: chain 1 holds [stitch_chain [order_by_location [dict get $trees ring_clk] $stripe] {scan_in[1]} {scan_out[1]} BUFx2_ASAP7_75t_L] flops"

# buffer the ports
buffer_ports

# place again with the chains
global_placement -timing_driven -incremental -density $place_density

# repair slew and load
# Repair leaves a net under case analysis alone, so the scan enable is set free while it gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# legalize
detailed_placement
check_placement -verbose

# connect the new cells to the supplies
global_connect

# report placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/5_place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

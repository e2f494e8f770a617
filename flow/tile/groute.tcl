# Tile global route

source flow/tile/settings.tcl
read_db $build/6_1_cts.odb
source flow/common/platform.tcl
router_settings
source flow/common/modes.tcl

set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# route on the gcell grid
# The route must end without overflow, because detailed routing of a congested die does not close.
global_route -congestion_report_file $build/6_2_congestion.rpt -verbose

# repair on routed wires
estimate_parasitics -global_routing
global_route -start_incremental

# Repair leaves a net under case analysis alone, and the timing repairs can split the scan enable's tree, so slew
# and load are repaired with the enable set free in both modes, before and after the timing repairs.
proc repair_design_with_scan_enable {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    repair_design
    foreach mode {func shift} value {0 1} {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
    }
    set_mode func
}
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
repair_design_with_scan_enable
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/6_2_congestion_repaired.rpt
global_connect

write_db $build/6_2_groute.odb
write_guides $build/6_2_groute.guide

# report the timing on routed wires
estimate_parasitics -global_routing
report_scenes $build/6_2_groute
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_2_groute_electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

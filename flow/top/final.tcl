# Top final views and reports

source [file dirname [info script]]/setup.tcl
read_db $build/6_5_eco.odb

# views for sign-off and hand-off
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/6_final.v

# timing on extracted wires
# The constraints are read again after the parasitics, so that the port delays count from the mean clock arrival
# on them. Both modes exist before the parasitics are read, so that every scene gets them.
read_timing_libraries
set ::clock_tree_built 1
read_modes
set_wire_values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# reports
set reports $build/reports
file mkdir $reports
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_checks -path_delay max -scenes $name -group_path_count 5 > $reports/6_final_setup_$name.txt
    report_checks -path_delay min -scenes $name -group_path_count 5 > $reports/6_final_hold_$name.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_clock_skew -scenes SS > $reports/6_final_skew.txt
report_clock_skew -scenes FF >> $reports/6_final_skew.txt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

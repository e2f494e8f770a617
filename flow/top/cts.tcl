# Top clock trees

source [file dirname [info script]]/setup.tcl
read_db $build/5_place.odb
read_timing_libraries
read_modes
set_wire_values
bar_cells
router_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# price clock wires as routed on M5
set_wire_rc -clock -layer M5

# build the trees
# The tiles are sinks with the insertion delay that their views give, so the tree reaches each tile's clock pin
# that much earlier than the top's own registers. Tiles 4 to 7 hang behind their clock gates, which the tree
# drives like any other sink and balances through.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -max_skew 30
report_cts

# time the ports against the tree
# Port delays count from the register closest to the mean clock arrival, which the constraints pick as they are
# read. They are read again once the wires are estimated, so that the pick follows the tree as built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# clock arrival at each tile
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mlse_tile"] -filter "name =~ *_clk"] {
    report_arrival -scene SS $pin
}
report_clock_skew -scenes SS

# check that every register is clocked
# A clock gate held open by its test enable can stop the clock edge in some timers, which leaves the
# registers behind it untimed, so both modes are checked here.
foreach mode {func shift} {
    set_mode $mode
    set unclocked 0
    foreach pin [all_registers -clock_pins] {
        if {![llength [get_property $pin clocks]]} { incr unclocked }
    }
    if {$unclocked} { error "clock tree: $unclocked registers have no clock in $mode" }
    puts "clock tree: every register is clocked in $mode"
}
set_mode func

# repair setup, then hold at both corners and in both modes
# Hold aims 10 ps past zero at the endpoints that miss, for extraction, which moved endpoints by up to 8 ps from
# this stage's estimate, and leaves the endpoints that meet that alone.
# The ports need the most: their delays count from the mean clock arrival, with no credit for the tree that
# they share with the registers, so the 5% derates on some 500 ps of latency fall on them whole. Hold repair
# gets the LVT delay cells, which the bar on xp cells keeps from every other step, so that each port takes one
# or two cells rather than six buffers.
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 {*}$hold_repair_options
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# legalize
detailed_placement
check_placement -verbose
global_connect

# timing after the tree
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
foreach scene [get_scenes] {
    set name [get_name $scene]
    report_checks -path_delay max -scenes $name -group_path_count 5 > $reports/6_1_cts_setup_$name.txt
    report_checks -path_delay min -scenes $name -group_path_count 5 > $reports/6_1_cts_hold_$name.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# checkpoint
write_db $build/6_1_cts.odb
write_def $build/6_1_cts.def

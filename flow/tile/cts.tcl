# Tile clock tree

source flow/tile/settings.tcl
read_db $build/5_place.odb
source flow/common/platform.tcl
router_settings
source flow/common/scan.tcl
source flow/common/modes.tcl

read_modes $func_sdc $shift_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# price clock wires as routed on M5
set_wire_rc -clock -layer $clock_wire_layer

# build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts

# stitch the chains again by leaf of the tree
set trees [flops_by_tree]
set stripe [expr {10.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
puts "scan: chain 0 holds [restitch_chain [order_by_leaf [dict get $trees core_clk] $stripe] {scan_in[0]} {scan_out[0]}] flops"
puts "scan: chain 1 holds [restitch_chain [order_by_leaf [dict get $trees ring_clk] $stripe] {scan_in[1]} {scan_out[1]}] flops"

# time the ports against the tree
set ::clock_tree_built 1
read_modes $func_sdc $shift_sdc
estimate_parasitics -placement
report_clock_skew

# check that every register is clocked
# A clock gate held open by its test enable stops the clock edge in some timers, which leaves the registers
# behind it untimed, so both modes are checked here.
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

# repair setup, then hold with room for flat timing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# legalize
detailed_placement
check_placement -verbose
global_connect

write_db $build/6_1_cts.odb
write_def $build/6_1_cts.def

# report the timing after the tree
estimate_parasitics -placement
report_scenes $build/6_1_cts
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

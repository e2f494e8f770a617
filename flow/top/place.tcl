# Top placement

source [file dirname [info script]]/setup.tcl
read_db $build/4_scan.odb
read_timing_libraries
read_sdc $func_sdc
set_wire_values
bar_cells
router_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/common/scan.tcl
set block [ord::get_db_block]

# result drops of the upper row
# The results of tiles 0 and 1 leave their bottom edges into the spine, and the gearbox waits in L3. The router
# takes the short way along the spine, which is sized for the samples of tiles 3 and 4 alone, and never the
# equally long way down over the lower row, because that lies outside each net's box. A repeater at the foot of
# each drop, in the bottom strip right below its pin, makes the drop on M7 and the run along the bottom strip the
# shortest route. Tile 2's results fall straight into L3 and need none. Repair must leave each drop as it is,
# because it would rather buffer a net over a block halfway, wherever there is room.
set drop_buffer BUFx4_ASAP7_75t_L
set drop_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 1.08}]
set drops 0
foreach tile {u_tile0 u_tile1} {
    foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == output"] {
        if {![string match dec_* [get_property $pin lib_pin_name]]} continue
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [expr {$drop_y + 0.27 * ($drops % 8)}]
        set buffer [insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $drop_buffer -location [list $x $y] \
            -buffer_name drop_${tile} -net_name drop_${tile}]
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects $pin]
        [sta::sta_to_db_inst $buffer] setPlacementStatus FIRM
        incr drops
    }
}
puts "place: $drops repeaters at the foot of the upper row's result drops"

# clock muxes at their clock pins
# The placer pulls each mux toward the test pins on the left edge, and the core tree then started 340 um away
# from the core_clk pin, with that detour in every latency. Each mux is held right inside the pin of its own
# clock, and its select inverter beside it.
foreach {mux port} {u_core_clock_mux core_clk u_ring_clock_mux ring_clk} {
    set box [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    foreach cell {u_mux u_select_inv} offset {0 1000} {
        set inst [$block findInst $mux.$cell]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus FIRM
    }
}

# global placement
# The top's own cells fill under a tenth of the free rows, so a low density keeps the strips open for wires. At
# 0.2 the notch strips could not hold the registers of their own samples, which the placer then gathered at the
# inner corner, and the samples of the right leg crossed the corner twice. Timing-driven placement added some
# 9,000 buffers to paths that met by 200 ps and tripled the overflow at the spine, so the placer follows
# routability alone and repair comes after it.
set place_density 0.3
global_placement -routability_driven -density $place_density

# split wide clock gates
# One gate of the input stage drives up to 512 flops along a whole notch strip, and the tree below it becomes as
# deep as the strip is long. Flops that sit apart from each other then meet only near the root, and hold at FF
# pays for every picosecond of derated latency that they do not share. Each gate whose flops spread beyond one
# square of the grid below gets a copy for every further square, placed at the middle of its flops, so the tree
# reaches each copy near its flops. The copies share the gate's enable and test enable.
proc split_clock_gate {gate square} {
    set block [ord::get_db_block]
    set name [$gate getName]
    set squares [dict create]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend squares [list [expr {int($x / $square)}] [expr {int($y / $square)}]] $iterm
    }
    set ordered [lsort -integer -decreasing -index 1 [lmap {key pins} $squares { list $key [llength $pins] }]]
    set copies 0
    foreach entry [lrange $ordered 1 end] {
        set pins [dict get $squares [lindex $entry 0]]
        incr copies
        set copy [odb::dbInst_create $block [$gate getMaster] ${name}_copy$copies]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block ${name}_copy${copies}_clock]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $copy setPlacementStatus PLACED
    }
    return $copies
}
set square [expr {40 * [$block getDbUnitsPerMicron]}]
set copies 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr copies [split_clock_gate $inst $square] }
}
puts "place: $copies copies of clock gates"

# stitch the chains by gate and place
# Chain 8 takes the top's flops on the core tree and chain 9 those on the ring tree. Each flop's tree is found
# by walking back through clock gates and buffers to one of the two clock muxes.
proc clock_tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$hops < 32} {incr hops} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        switch [string map {\\ {}} [$cell getName]] {
            u_core_clock_mux.u_mux { return core }
            u_ring_clock_mux.u_mux { return ring }
        }
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: [$inst getName] is on neither clock tree"
}

# Flops behind one clock gate share that gate's subtree once the tree is built. A chain that runs through one
# gate's flops at a time keeps nearly every hop inside a subtree, where the skew that hold must cover is small.
# The groups follow each other from left to right.
set groups [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set gate [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend groups [list [clock_tree_of $inst] [$gate getName]] $inst
}
set keyed {}
dict for {key insts} $groups {
    set sum 0
    foreach inst $insts { incr sum [lindex [$inst getLocation] 0] }
    lappend keyed [list [lindex $key 0] [expr {$sum / [llength $insts]}] $insts]
}
set chain(core) {}
set chain(ring) {}
set stripe [expr {10.0 * [$block getDbUnitsPerMicron]}]
foreach entry [lsort -integer -index 1 $keyed] {
    lassign $entry tree centre insts
    lappend chain($tree) {*}[order_by_location $insts $stripe]
}
puts "place: [dict size $groups] clock gate groups"
puts "place: chain 8 holds [stitch_chain $chain(core) {scan_in[8]} {scan_out[8]} BUFx2_ASAP7_75t_L] flops"
puts "place: chain 9 holds [stitch_chain $chain(ring) {scan_in[9]} {scan_out[9]} BUFx2_ASAP7_75t_L] flops"

# port buffers
# Input delays count from the mean clock arrival, with no credit for the tree that the registers share, so the
# 5% derates on the whole latency fall on every input's hold. A delay cell as the input buffer covers most of
# that at no cost to setup, where the inputs have some 700 ps in hand, in place of several hold buffers each.
# buffer_ports passes over inputs under case analysis, so the two test controls get theirs by hand.
set input_buffer HB4xp67_ASAP7_75t_L
unset_dont_use [get_lib_cells $input_buffer]
buffer_ports -inputs -buffer_cell $input_buffer
set_dont_use [get_lib_cells $input_buffer]
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port_name {test_mode scan_en} {
    insert_buffer -net [get_nets -of_objects [get_ports $port_name]] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${port_name}_input -net_name ${port_name}_input
}

# place again with the chains and port buffers
global_placement -routability_driven -density $place_density -incremental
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
# The drop repeaters and clock muxes were held in place for the placer and may now move to the nearest legal site.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} { $inst setPlacementStatus PLACED }
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# placed timing at the slow corner
set reports $build/reports
file mkdir $reports
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == mlse_tile"]]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/5_place_setup.txt
report_checks -path_delay max -to $tile_pins -group_path_count 5 > $reports/5_place_to_tiles.txt
report_checks -path_delay max -from $tile_pins -group_path_count 5 > $reports/5_place_from_tiles.txt
report_checks -path_delay min -group_path_count 5 > $reports/5_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.txt
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -to $tile_pins -format end -group_path_count 1
report_checks -path_delay max -from $tile_pins -format end -group_path_count 1

# checkpoint
write_db $build/5_place.odb
write_def $build/5_place.def
write_verilog $build/5_place.v

# Top hold ECO on the routed database

source [file dirname [info script]]/setup.tcl
read_db $build/6_4_route.odb
read_timing_libraries
set ::clock_tree_built 1
read_modes
set_wire_values
router_settings
set_routing_layers -signal $signal_layers -clock $clock_layers

# time the routed wires
# As in the final stage, the parasitics are read back from SPEF, which gives them to every scene, and the
# constraints are read again on them, so that port delays count from the mean clock arrival on them.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_5_eco_before.spef
read_spef $build/6_5_eco_before.spef
read_modes
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
report_worst_slack -min -digits 1

# mend the endpoints that miss hold on extracted wires
# The margin covers sign-off's reading at FF, which came out 7.6 to 8 ps below this session's on the same layout,
# on endpoints between clock-gate branches of the input stage that sit some 75 ps apart.
remove_fillers
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 15 -max_buffer_percent 5 {*}$hold_repair_options
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# place the new and resized cells alone
# Every other cell is locked while the placer legalizes, so that no routed net but theirs needs new wires.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

# rewire the nets of the new and resized cells
# Each net that reaches such a cell loses its old wires, and the router joins its pins afresh.
set rewired 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
}
puts "eco: [llength $changed] cells added or resized, $rewired nets to route again"
global_route -end_incremental
global_connect

# route the changed nets and fill again
set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/6_5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set fill_cells {}
foreach width {10 6 4 2 1} {
    lappend fill_cells DECAPx${width}_ASAP7_75t_L DECAPx${width}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_connect
check_placement -verbose

# checkpoint
write_db $build/6_5_eco.odb

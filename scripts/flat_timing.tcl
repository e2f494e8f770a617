# Flat timing of the top with its tiles

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
puts "flat_timing: mode $mode, corner $corner"

# read the cell views of the corner
# The RVT buffers are read for the port drivers that the constraints name.
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] end]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# read the cell abstracts, which OpenROAD needs to link and OpenSTA does without
if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
}

# link the top with the tiles as netlists
# OpenROAD keeps the tiles as instances only with -hier, which read_spef -path needs.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[info commands read_lef] ne ""} {
    link_design -hier mlse_top
} else {
    link_design mlse_top
}
puts "flat_timing: [llength [get_cells -hierarchical *]] instances linked"

# read the parasitics of each level
# Each tile copy gets the tile's own extraction, placed under its instance.
if {$::env(FLAT_TILE_SPEF) ne ""} {
    foreach tile $tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
    read_spef $::env(FLAT_TOP_SPEF)
} else {
    puts "flat_timing: no parasitics, wires are ideal"
}

# apply the mode's constraints with the clock tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
foreach sdc $::env(FLAT_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# apply each tile's own shift-mode exception, which its constraints state relative to the tile
if {$mode eq "shift"} {
    source constraints/mlse_tile.crossings.tcl
    foreach tile $tiles {
        set ends [get_pins [lmap register $tile_crossing_ends { string cat $tile / $register /D }]]
        puts "flat_timing: $tile has [llength $ends] registers that end a path between its trees"
        set_false_path -hold -to $ends
    }
}

# report the worst path of each group
# Port paths get groups of their own, because their budgets count from the mean clock arrival, which moves
# when the tiles' registers join the top's. Each level's own sign-off judges its ports.
group_path -name input_ports -from [all_inputs]
group_path -name output_ports -to [all_outputs]
puts "flat_timing: worst paths of $mode at $corner"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# report the insertion delay and skew of each clock at the registers of both levels
# The range runs over every register clock pin, the tiles' included, rising and falling edges apart.
puts "flat_timing: clock insertion of $mode at $corner"
report_clock_latency -digits 1

# Power of one operating state

set platform $::env(PLATFORM_DIR)
set corner TT
set state $::env(POWER_STATE)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
puts "power_states: $state at $corner"

# read the typical cell views
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] end]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
if {[info commands read_lef] ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
}

# link the top with the tiles as netlists
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design -hier mlse_top

# read the parasitics of each level
if {$::env(POWER_TILE_SPEF) ne ""} {
    foreach tile $tiles {
        read_spef -path $tile $::env(POWER_TILE_SPEF)
    }
    read_spef $::env(POWER_TOP_SPEF)
} else {
    puts "power_states: no parasitics, wire loads are left out"
}

# apply the functional constraints with the clock tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# read the window's activity
read_vcd -scope mlse_top_tb/dut $::env(POWER_VCD)
report_activity_annotation

# report the block and each tile
report_power -digits 6
foreach tile $tiles {
    report_power -instances [get_cells $tile] -digits 6
}

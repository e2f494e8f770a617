# Power of one operating state

set platform $::env(PLATFORM_DIR)
set corner TT
set state $::env(POWER_STATE)
set level $::env(POWER_LEVEL)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
puts "power_states: $state, $level at $corner"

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
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner

# link the block, or one tile alone
# OpenROAD keeps the tiles as instances only with -hier, which read_spef -path needs.
read_verilog $::env(POWER_TILE_NETLIST)
if {$level eq "block"} {
    read_verilog $::env(POWER_TOP_NETLIST)
    if {[info commands read_lef] ne ""} {
        link_design -hier mlse_top
    } else {
        link_design mlse_top
    }
    set scope mlse_top_tb/dut
    set sdc $::env(POWER_TOP_SDC)
} else {
    link_design mlse_tile
    set scope mlse_top_tb/dut/$level
    set sdc $::env(POWER_TILE_SDC)
}

# read the parasitics
# Each tile copy gets the tile's own extraction, placed under its instance.
if {$::env(POWER_TILE_SPEF) ne ""} {
    if {$level eq "block"} {
        foreach tile $tiles {
            read_spef -path $tile $::env(POWER_TILE_SPEF)
        }
        read_spef $::env(POWER_TOP_SPEF)
    } else {
        read_spef $::env(POWER_TILE_SPEF)
    }
} else {
    puts "power_states: no parasitics, wire loads are left out"
}

# apply the functional constraints with the clock tree built
source $::env(POWER_GRADE_SDC)
source $sdc
set_propagated_clock [all_clocks]

# read the window's activity and report
read_vcd -scope $scope $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6

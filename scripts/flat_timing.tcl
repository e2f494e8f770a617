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

# read the registers that end a path between a tile's trees
source $::env(FLAT_CROSSINGS)

# apply each tile's own shift-mode exception, which its constraints state relative to the tile
if {$mode eq "shift"} {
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

# list every endpoint that misses hold in a capture cycle
# Both trees take scan_clk here, so the paths between them are timed like any other. The tree of each side is
# the clock mux that its clock path passes, and a port has none.
if {$mode eq "capture"} {
    set listed [dict create]
    foreach tile $tiles {
        foreach pin [get_pins [lmap register $tile_crossing_ends { string cat $tile / $register /D }]] {
            dict set listed [get_full_name $pin] 1
        }
    }

    proc clock_tree {path} {
        foreach pin [$path pins] {
            if {[regexp {^u_(\w+)_clock_mux\.} [get_full_name $pin] -> tree]} {
                return $tree
            }
        }
        return none
    }

    set list_file $::env(FLAT_CAPTURE_LIST)
    set stream [open $list_file w]
    puts $stream [join {endpoint startpoint launch_tree capture_tree crossing_list slack_ps} "\t"]
    set count 0
    set hold_ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $hold_ends {
        set slack [expr {1e12 * [$path_end slack]}]
        if {$slack >= 0} {
            continue
        }
        set endpoint [get_full_name [$path_end pin]]
        set fields [list $endpoint [get_full_name [$path_end startpoint]] [clock_tree [$path_end path]] \
            [clock_tree [$path_end target_clk_path]] [dict exists $listed $endpoint] [format %.1f $slack]]
        puts $stream [join $fields "\t"]
        incr count
    }
    close $stream
    puts "flat_timing: $count endpoints miss hold in capture, listed in $list_file"
}

# report the insertion delay and skew of each clock at the registers of both levels
# The range runs over every register clock pin, the tiles' included, rising and falling edges apart.
puts "flat_timing: clock insertion of $mode at $corner"
report_clock_latency -digits 1

# time scan_en itself, which every mode holds constant
# Its delay at the pin is zero here, so the setup slack gives how long before the capture edge the tester must
# change it, and the hold slack how long after a scan_clk edge it must wait.
if {$mode eq "capture"} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock scan_clk [get_ports scan_en]
    set setup [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max] 0]
    set hold [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min] 0]
    set lead [expr {1e12 * ([$setup target_clk_time] - [$setup slack])}]
    set wait [expr {-1e12 * [$hold slack]}]
    puts [format "flat_timing: scan_en must change %.1f ps before a capture edge, at %s" \
        $lead [get_full_name [$setup pin]]]
    puts [format "flat_timing: scan_en must wait %.1f ps after a scan_clk edge, at %s" \
        $wait [get_full_name [$hold pin]]]
}

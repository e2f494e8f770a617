# Scan enable paths across both levels

set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
puts "scan_enable_timing: corner $corner"

# read the cell views of the corner
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] end]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# link the top with the tiles as netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier mlse_top
puts "scan_enable_timing: [llength [get_cells -hierarchical *]] instances linked"

# read the parasitics of each level
foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# apply the capture constraints with the clock tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) capture
set ::env(SIGNOFF_CORNER) $corner
source constraints/mlse_top.capture.sdc
set_propagated_clock [all_clocks]

# launch scan_en at a scan_clk edge, as flat timing does
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports scan_en]
set scan_enable [get_ports scan_en]
set fields {input_pin fanout cap slew}

# report the worst path to a capture edge and after a scan_clk edge
puts "scan_enable_timing: worst setup path"
report_checks -from $scan_enable -path_delay max -format full_clock_expanded -fields $fields -digits 1
puts "scan_enable_timing: worst hold path"
report_checks -from $scan_enable -path_delay min -format full_clock_expanded -fields $fields -digits 1

# report the endpoints asked for, so that both releases show the same register
if {[info exists ::env(SCAN_ENABLE_ENDPOINTS)]} {
    foreach endpoint $::env(SCAN_ENABLE_ENDPOINTS) {
        puts "scan_enable_timing: setup path to $endpoint"
        report_checks -from $scan_enable -to [get_pins [string map {[ \\[ ] \\]} $endpoint]] -path_delay max \
            -format full_clock_expanded -fields $fields -digits 1
    }
}

# report the worst path into each tile, split at the tile's first cell
# The lead is the arrival less the capture clock's arrival net of setup time and uncertainty.
foreach tile $tiles {
    set path_end [lindex [find_timing_paths -from $scan_enable -through [get_pins $tile/scan_en] -path_delay max] 0]
    set lead [expr {1e12 * ([$path_end target_clk_time] - [$path_end slack])}]
    set arrival [expr {1e12 * [[$path_end path] arrival]}]
    set boundary ""
    set stages 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[string match $tile/* [get_full_name $pin]]} {
            if {$boundary eq ""} { set boundary [get_property $point arrival] }
            if {[get_property $pin direction] eq "output"} { incr stages }
        }
    }
    puts [format "scan_enable_timing: %s lead %.1f ps, arrival %.1f ps, %.1f ps at the tile, %d stages inside, %s" \
        $tile $lead $arrival $boundary $stages [get_full_name [$path_end pin]]]
    puts [format "scan_enable_timing: %s capture clock less setup and uncertainty %.1f ps" $tile [expr {$arrival - $lead}]]
}

# report the worst path among the top's own scan flops and clock gates
set top_registers {}
foreach cell [concat [get_cells * -filter "ref_name =~ SDF*"] [get_cells * -filter "ref_name =~ ICG*"]] {
    if {[string first / [get_full_name $cell]] >= 0} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[string match */SE [get_full_name $pin]]} { lappend top_registers $pin }
    }
}
puts "scan_enable_timing: [llength $top_registers] enable pins in the top's own cells"
set path_end [lindex [find_timing_paths -from $scan_enable -to $top_registers -path_delay max] 0]
puts [format "scan_enable_timing: top lead %.1f ps, arrival %.1f ps, at %s" \
    [expr {1e12 * ([$path_end target_clk_time] - [$path_end slack])}] [expr {1e12 * [[$path_end path] arrival]}] \
    [get_full_name [$path_end pin]]]

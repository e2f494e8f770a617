# Worst setup slack by class of path

# PATH_LEVEL is mlse_tile or mlse_top, PATH_DB the stage's database, PATH_OUT the report. The report holds one
# line a class: the worst slack at the slow corner, the endpoint and the number of failing endpoints.
set level $::env(PATH_LEVEL)
if {$level eq "mlse_tile"} {
    source flow/tile/settings.tcl
    read_db $::env(PATH_DB)
    source flow/common/platform.tcl
    read_sdc $func_sdc
} else {
    source flow/top/setup.tcl
    read_db $::env(PATH_DB)
    read_timing_libraries
    read_sdc $func_sdc
}
if {[info exists ::env(PATH_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

# classes by register name, then the ports
if {$level eq "mlse_tile"} {
    set classes {
        acs_loop        {u_trellis.g_acs* u_trellis.u_acs*}
        leadin_slicer   {u_trellis.g_leadin* u_trellis.g_chain* u_trellis.u_join_slicer*}
        branch_metric   {u_trellis.g_branch* u_trellis.u_branch* u_trellis.metric_first*}
        pair            {u_trellis.g_pair* u_trellis.u_pair* u_trellis.pair_sample*}
        reliability     {u_trellis.g_reliability*}
        delay_banks     {u_trellis.g_bank*}
        decision        {u_trellis.u_decision*}
        config          {u_config.* u_ring_node.*}
    }
} else {
    set classes {
        input_staging   {u_input.*}
        gearbox         {u_gearbox.*}
        config          {u_config.* u_ring_node.* u_rate.* u_reset.* u_slip*}
    }
}

set report [open $::env(PATH_OUT) w]
puts $report [format "%-16s %10s %8s  %s" class slack_ps failing endpoint]

# Writes the worst path into one set of endpoints, and how many of them fail.
proc report_class {report name pins} {
    if {![llength $pins]} {
        puts $report [format "%-16s %10s %8s  %s" $name - - "no endpoint"]
        return
    }
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts $report [format "%-16s %10s %8s  %s" $name - - "not timed"]
        return
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set failing [llength [find_timing_paths -to $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $report [format "%-16s %10.1f %8d  %s" $name $slack $failing [get_full_name [get_property $path endpoint]]]
}

foreach {name patterns} $classes {
    set pins {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {[get_property $cell is_sequential]} {
                lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
            }
        }
    }
    report_class $report $name $pins
}
if {$level eq "mlse_top"} {
    report_class $report tile_inputs [get_pins -quiet {u_tile*/win_* u_tile*/core_rst_n}]
}
report_class $report output_ports [all_outputs]
close $report
puts "path_classes: [exec cat $::env(PATH_OUT)]"

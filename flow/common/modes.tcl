# Timing modes

# Reads the functional and the shift constraints as two modes, each timed at every corner of the session. The
# shift mode puts one clock on both trees, so steps see the paths between the ring and the core tree that
# shifting times. Behind a built tree the clocks are propagated and the port delays count from its mean arrival.
proc read_modes {func shift} {
    global corners
    read_sdc -mode func $func
    set_mode shift
    foreach name $corners {
        if {"shift_$name" ni [lmap scene [get_scenes] { $scene name }]} {
            define_scene shift_$name -mode shift -liberty [corner_libraries $name]
        }
    }
    read_sdc -mode shift $shift
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode {func shift} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

# Writes the late and early paths of every scene, the worst first, into one file each.
proc report_scenes {prefix} {
    file delete $prefix.setup.rpt $prefix.hold.rpt
    foreach scene [get_scenes] {
        set name [$scene name]
        report_checks -path_delay max -scenes $name -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $prefix.setup.rpt
        report_checks -path_delay min -scenes $name -group_path_count 5 -digits 1 >> $prefix.hold.rpt
    }
}

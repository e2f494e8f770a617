# Hold delay cells and the paths they serve

set level $::env(HOLD_LEVEL)
set out $::env(HOLD_OUT)
set stage final
if {[info exists ::env(HOLD_STAGE)]} { set stage $::env(HOLD_STAGE) }
puts "hold_cells: reading the $level after its $stage stage"

# load the level as its stage timed it
# Hold is judged at both corners, so a session without a corner list gets SS and FF. The clock tree stage is
# timed on placement estimates, with clock wires priced on M5, as its repair saw it.
if {$level eq "top"} {
    if {![info exists ::env(TOP_CORNERS)]} { set ::env(TOP_CORNERS) "SS FF" }
    source flow/top/setup.tcl
    read_db $build/[dict get {final 6_final cts 6_1_cts} $stage].odb
    read_timing_libraries
    set ::clock_tree_built 1
    read_modes
    set_wire_values
    if {$stage eq "final"} {
        read_spef $build/6_final.spef
    } else {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    read_modes
} else {
    if {![info exists ::env(FLOW_CORNERS)]} { set ::env(FLOW_CORNERS) "SS FF" }
    source flow/tile/settings.tcl
    read_db $build/[dict get {final 6_final cts 6_1_cts} $stage].odb
    source flow/common/platform.tcl
    source flow/common/modes.tcl
    set ::clock_tree_built 1
    read_modes $func_sdc $shift_sdc
    if {$stage eq "final"} {
        foreach scene [get_scenes] { read_spef -corner [$scene name] $build/6_final.spef }

        # Read the constraints again on the extracted wires, as the top's final stage does, so that the port
        # delays count from the register nearest the mean clock arrival on them.
        read_modes $func_sdc $shift_sdc
    } else {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    }
}
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
# report the worst hold, to compare with the stage's own reading
set scenes [lmap scene [get_scenes] { $scene name }]
report_worst_slack -min -digits 2

# find the register that each input delay counts from
# The constraints chose it while they were read, and a fresh choice can fall on a neighbour of equal arrival, so
# the written constraints tell which one is in force.
set references {}
foreach mode {func shift} {
    set written [file rootname $out]_$mode.sdc
    write_sdc -mode $mode $written
    set stream [open $written]
    set pins {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^set_input_delay .* -min .*-reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{(.+)\}\]} $line -> pin ports]} {
            foreach port $ports { dict set references $mode,$port $pin }
            lappend pins $pin
        }
    }
    close $stream
    puts "hold_cells: $mode input delays count from [join [lsort -unique $pins] {, }]"
}

# find the clock arrival at a clock pin, early (min) or late (max), in one scene
proc clock_arrival {pin scene side} {
    set best ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[lindex $tag 1] ne $scene || [lindex $tag 4] ne "^" || [string first "clock prop" $tag] < 0} continue
        set time [$path arrival]
        if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} { set best $time }
    }
    $paths finish
    return $best
}

# tell a port, a tile pin and a register apart
proc pin_kind {pin} {
    if {[get_property $pin is_port]} { return port }
    if {[get_property [get_property $pin instance] ref_name] eq "mlse_tile"} { return tile }
    return register
}

# find the clock pin of a register, or the tile clock pin that a tile pin is timed against
proc clock_pin_of {pin} {
    global tile_clock_of
    set instance [get_property $pin instance]
    if {[get_property $instance ref_name] eq "mlse_tile"} {
        set port [get_name [get_property $pin liberty_port]]
        if {![info exists tile_clock_of($port)]} {
            set tile_clock_of($port) core_clk
            foreach clock {core_clk ring_clk} {
                set clock_pin [get_pins [get_full_name $instance]/$clock]
                if {[llength [get_timing_edges -from $clock_pin -to $pin]]} { set tile_clock_of($port) $clock }
            }
        }
        return [get_pins [get_full_name $instance]/$tile_clock_of($port)]
    }
    foreach other [get_pins -of_objects $instance] {
        if {[get_property $other is_register_clock]} { return $other }
    }
    return ""
}

# name the clock tree of a clock pin by its functional clock
proc tree_of {pin} {
    global trees
    if {$pin eq ""} { return - }
    set name [get_full_name $pin]
    if {![info exists trees($name)]} {
        set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
        set trees($name) [expr {[llength $clocks] ? [join [string map {_clk {}} $clocks] +] : "-"}]
    }
    return $trees($name)
}

# add up the delay cells along a path
# A delay cell is a cell that hold repair added (hold*) or any HB cell, the port buffers among them.
proc delay_cell_share {points} {
    set total 0.0
    set count 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set instance [get_property $pin instance]
            if {[string match hold* [get_name $instance]] || [string match HB* [get_property $instance ref_name]]} {
                set total [expr {$total + $arrival - $previous}]
                incr count
            }
        }
        set previous $arrival
    }
    return [list $total $count]
}

# find the worst early path through a pin in one scene, if any
proc worst_hold_path {pin scene} {
    lindex [find_timing_paths -through $pin -path_delay min -scenes $scene -sort_by_slack] 0
}

# name the library pin at the end of a path
proc port_name {pin} {
    if {[get_property $pin is_port]} { return - }
    get_name [get_property $pin liberty_port]
}

# print seconds as ps
proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

# walk every delay cell
# The trees are named by the clocks of the functional mode, which the walk stays in.
set_mode func
set cells {}
foreach cell [get_cells *] {
    set name [get_name $cell]
    set master [get_property $cell ref_name]
    if {[string match hold* $name]} {
        lappend cells [list $cell hold]
    } elseif {[regexp {^(input|output)\d+$} $name] && [string match HB* $master]} {
        lappend cells [list $cell port]
    }
}
puts "hold_cells: [llength $cells] delay cells to trace"

# write one line per delay cell
set columns {level cell kind master area endpoints mode scene slack start start_kind launch_pin launch_tree
    launch_arrival end end_kind end_pin capture_pin capture_tree capture_arrival crpr uncertainty library_hold
    data_delay delay_cells delay_cell_delay}
foreach scene $scenes { lappend columns slack_$scene delay_$scene }
set stream [open $out w]
puts $stream [join $columns \t]

set done 0
foreach item $cells {
    lassign $item cell kind
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set endpoints [llength [get_fanout -from $output -endpoints_only]]

    # find the scene of the worst path
    set worst ""
    set per_scene {}
    foreach scene $scenes {
        set end [worst_hold_path $output $scene]
        if {$end eq ""} {
            lappend per_scene - -
            continue
        }
        set slack [$end slack]
        lassign [delay_cell_share [get_property $end points]] share count
        lappend per_scene [ps $slack] [format %.2f $share]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $scene $end $share $count] }
    }
    set row [list $level [get_name $cell] $kind [get_property $cell ref_name] [get_property $cell area] $endpoints]
    if {$worst eq ""} {
        lappend row {*}[lrepeat 20 -]
        puts $stream [join [concat $row $per_scene] \t]
        continue
    }
    lassign $worst slack scene end share count
    set mode [sta::scene_mode_name [sta::find_scene $scene]]

    # trace the launch side to a register, a tile pin, or an input port's reference register
    set start [get_property $end startpoint]
    set start_kind [pin_kind $start]
    if {$start_kind eq "port"} {
        set port [get_full_name $start]
        set launch_pin [expr {[dict exists $references $mode,$port] ? [get_pins [dict get $references $mode,$port]] : ""}]
    } else {
        set launch_pin [clock_pin_of $start]
    }
    set launch [expr {$launch_pin eq "" ? "" : [clock_arrival $launch_pin $scene min]}]

    # trace the capture side to the clock pin that the check is timed against
    set finish [get_property $end endpoint]
    set capture_pin [get_property $end endpoint_clock_pin]
    set capture [$end target_clk_arrival]
    set uncertainty [expr {[$end data_required_time] - $capture - [$end crpr] - [$end margin]}]
    set data [expr {$launch eq "" ? "" : [$end data_arrival_time] - $launch}]

    lappend row $mode $scene [ps $slack] [get_full_name $start] $start_kind \
        [expr {$launch_pin eq "" ? "-" : [get_full_name $launch_pin]}] [tree_of $launch_pin] \
        [expr {$launch eq "" ? "-" : [ps $launch]}] \
        [get_full_name $finish] [pin_kind $finish] [port_name $finish] \
        [expr {$capture_pin eq "" ? "-" : [get_full_name $capture_pin]}] [tree_of $capture_pin] [ps $capture] \
        [ps [$end crpr]] [ps $uncertainty] [ps [$end margin]] [expr {$data eq "" ? "-" : [ps $data]}] \
        $count [format %.2f $share]
    puts $stream [join [concat $row $per_scene] \t]

    incr done
    if {$done % 1000 == 0} { puts "hold_cells: $done of [llength $cells] traced" }
}
close $stream
puts "hold_cells: $done paths written to $out"

# Power of every cell at full load

# load the level and its activity as the power-state check does
source scripts/power_states.tcl
set level $::env(POWER_LEVEL)
set tables $::env(BREAKDOWN_TABLES)
set scene [sta::cmd_scene]
puts "power_breakdown: writing the cells of $level to $tables"

# sort the level's own cells from the tile instances and the cells inside them
set cells {}
set tiles {}
set inside {}
foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
        lappend tiles $cell
        continue
    }
    set name [get_full_name $cell]
    set slash [string first / $name]
    if {$slash < 0} {
        lappend cells $cell
    } else {
        dict lappend inside [string range $name 0 [expr {$slash - 1}]] $cell
    }
}
puts "power_breakdown: [llength $cells] cells, [llength $tiles] tile instances"

# write the clock sources
set stream [open $tables/clocks.tsv w]
puts $stream "clock\tsource"
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts $stream "[get_name $clock]\t[string map {\\ {}} [get_full_name $source]]"
    }
}
close $stream

# write the ports and their nets
set stream [open $tables/ports.tsv w]
puts $stream "port\tdirection\tnet"
foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
    puts $stream [join [list [get_full_name $port] [get_property $port direction] [string map {\\ {}} $net_name]] \t]
}
close $stream

# write every pin with its net and role
# A role of clock marks the pins that a clock tree ends on, and the clock pins of clock gates.
set stream [open $tables/pins.tsv w]
puts $stream "instance\tpin\trole\tnet"
foreach cell [concat $cells $tiles] {
    set name [string map {\\ {}} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set role [get_property $pin direction]
        if {$role eq "input" && ([get_property $pin is_register_clock] || [get_property $pin is_clock])} {
            set role clock
        }
        set pin_name [lindex [split [get_full_name $pin] /] end]
        puts $stream [join [list $name $pin_name $role [string map {\\ {}} [get_full_name $net]]] \t]
    }
}
close $stream

# write the power of every cell
set flops {}
set stream [open $tables/cells.tsv w]
puts $stream "instance\tmaster\tkind\tarea\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell $cells {
    set master [get_lib_cells -quiet -of_objects $cell]
    if {$master eq ""} {
        puts "power_breakdown: cannot run: [get_full_name $cell] has no Liberty cell"
        exit 1
    }
    if {[get_property $master is_clock_gate]} {
        set kind gate
    } elseif {[get_property $master is_sequential]} {
        set kind flop
        lappend flops $cell
    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        set kind buffer
    } else {
        set kind logic
    }
    puts $stream [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] $kind \
        [get_property $cell area] {*}[sta::instance_power $cell $scene]] \t]
}

# add up each tile as the block session sees it
foreach tile $tiles {
    set name [get_full_name $tile]
    set sums {0.0 0.0 0.0 0.0}
    foreach cell [expr {[dict exists $inside $name] ? [dict get $inside $name] : {}}] {
        set sums [lmap sum $sums part [sta::instance_power $cell $scene] { expr {$sum + $part} }]
    }
    puts $stream [join [list $name [get_property $tile ref_name] tile 0 {*}$sums] \t]
}
close $stream
puts "power_breakdown: [llength $flops] flops"

# hold the data pins and outputs of every flop still
# Each pin keeps its duty and loses its toggles, so that what remains of a flop's internal power is what its
# clock pin draws. Every duty is read before the first change, because a change makes the next reading
# propagate the activities of the whole level again.
set still {}
foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
        if {[get_nets -quiet -of_objects $pin] eq ""} continue
        dict lappend still [lindex [get_property $pin activity] 1] $pin
    }
}
set held 0
dict for {duty pins} $still {
    set_power_activity -pins $pins -activity 0 -duty $duty
    incr held [llength $pins]
}
puts "power_breakdown: $held flop pins held still, in [dict size $still] groups of equal duty"

# write the power of the flops with their clock alone
set stream [open $tables/flop_clock.tsv w]
puts $stream "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach flop $flops {
    puts $stream [join [list [string map {\\ {}} [get_full_name $flop]] {*}[sta::instance_power $flop $scene]] \t]
}
close $stream

# report the level again with the flops held
puts "power_breakdown: power with every flop's data pins and outputs held"
report_power -digits 6
puts "power_breakdown: done"

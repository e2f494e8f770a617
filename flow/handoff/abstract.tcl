# Top abstract

set_thread_count $::env(THREADS)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
read_db $::env(TOP_BUILD)/6_final.odb
set block [ord::get_db_block]

# supply pins on the M9 straps
# The bumps feed the grid from above, so the layout has no supply terminals. This session, which saves nothing,
# gives each rail a terminal made of its own M9 straps, so that the abstract shows where the bumps land.
foreach {net_name use} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    set terminal [odb::dbBTerm_create $net $net_name]
    $terminal setIoType INOUT
    $terminal setSigType $use
    set pin [odb::dbBPin_create $terminal]
    set shapes 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr shapes
        }
    }
    $pin setPlacementStatus FIRM
    puts "handoff: $net_name pin of $shapes M9 straps"
}

# the die as rectangles, one slab between each pair of corner heights
proc outline_rectangles {points} {
    set heights [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set count [llength $points]
    set rectangles {}
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set edges {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] x1 y1
            lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
            if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} { lappend edges $x1 }
        }
        foreach {left right} [lsort -integer $edges] {
            lappend rectangles [list $left $low $right $high]
        }
    }
    return $rectangles
}

set die [$block getDieArea]
set outline [outline_rectangles [[$block getDieAreaPolygon] getPoints]]
puts "handoff: die outline in [llength $outline] rectangles"

# write the abstract, every layer blocked over the die's bounding box
set full $work/mlse_top.full.lef
write_abstract_lef -bloat_occupied_layers $full

# Cut each blockage to the L, so that the equalizer's quarter stays open, and leave the bump layer open above
# the M9 pins.
proc microns {value} { format %.3f [ord::dbu_to_microns $value] }
set bounding [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set shapes [lmap box $outline {
    lassign $box x1 y1 x2 y2
    format "     RECT  %s %s %s %s ;" [microns $x1] [microns $y1] [microns $x2] [microns $y2]
}]
set source [open $full]
set lines [split [read $source] \n]
close $source
set kept {}
set in_obstructions 0
set layer ""
foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} { set in_obstructions 1 }
    if {$in_obstructions && $text eq "END"} { set in_obstructions 0 }
    if {$in_obstructions && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
        if {$layer ne "Pad"} { lappend kept $line }
        continue
    }
    if {$in_obstructions && [string match RECT* $text]} {
        if {$layer eq "Pad"} continue
        set corners [lrange [regexp -all -inline {[-0-9.]+} $text] 0 3]
        if {[llength $corners] != 4 || 1 in [lmap found $corners expected $bounding { expr {abs($found - $expected) > 1e-6} }]} {
            error "handoff: a blockage on $layer other than the bounding box: $text"
        }
        lappend kept {*}$shapes
        continue
    }
    lappend kept $line
}
set out [open $handoff/mlse_top.lef w]
puts -nonewline $out [join $kept \n]
close $out
puts "handoff: $handoff/mlse_top.lef"

# Scan flop swap and chain stitching

# Replaces every DFFHQN and DFFLQN flop by the SDFH or SDFL twin of the same drive, with SE on the scan
# enable net. ASAP7 has no master swap between cells of unlike pins, so each flop is made anew under its
# own name. Both kinds drive only QN, so the functional nets keep their polarity.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive flavor]} continue
        set twin [$db findMaster SDF${edge}x${drive}_${flavor}]
        if {$twin eq "NULL"} { error "scan: $name has no scan twin" }
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        set inst_name [$inst getName]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# The clock port at the root of a clock net, through clock gates, buffers and inverters.
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
}

# The scan flops of each clock tree, by the name of its clock port. Chains never mix trees.
proc flops_by_tree {} {
    set trees [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root eq ""} { error "scan: [$inst getName] is clocked from no port" }
        dict lappend trees $root $inst
    }
    return $trees
}

# Orders scan flops in vertical stripes from left to right, up one stripe and down the next.
proc order_by_location {insts stripe} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $stripe)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    return [keep_synchronizers_together $ordered]
}

# Orders scan flops by the clock net at their pins, so that neighbours on a chain mostly share a leaf of the
# tree and their hold checks keep the credit of the common clock path. The groups follow the stripes by their
# middle, and each group is walked from the flop nearest the end of the one before.
proc order_by_leaf {insts stripe} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set column [expr {int($sum_x / [llength $members] / $stripe)}]
        set middle [expr {int($sum_y / [llength $members])}]
        lappend keyed [list $column [expr {$column % 2 ? -$middle : $middle}] $members]
    }
    set ordered {}
    set last_x 0
    set last_y 0
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set left [lindex $entry 2]
        while {[llength $left]} {
            set best 0
            set best_distance Inf
            for {set k 0} {$k < [llength $left]} {incr k} {
                lassign [[lindex $left $k] getLocation] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            set inst [lindex $left $best]
            lappend ordered $inst
            lassign [$inst getLocation] last_x last_y
            set left [lreplace $left $best $best]
        }
    }
    return [keep_synchronizers_together $ordered]
}

# Moves each synchronizer's second stage right behind its first, so the first stage feeds only the second and
# never ends a chain.
proc keep_synchronizers_together {ordered} {
    set seconds {}
    foreach inst $ordered {
        if {[string match *.stage2* [$inst getName]]} { lappend seconds [$inst getName] }
    }
    set chain {}
    foreach inst $ordered {
        set name [$inst getName]
        if {$name in $seconds} continue
        lappend chain $inst
        if {[string match *.stage1* $name]} {
            set second [[ord::get_db_block] findInst [string map {.stage1 .stage2} $name]]
            if {$second ne "NULL"} { lappend chain $second }
        }
    }
    return $chain
}

# Removes the constant that holds a scan output low in the RTL: a tie cell, maybe behind port buffers.
proc remove_tie_driver {net} {
    set chain {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} { lappend chain $inst }
            break
        }
        if {![string match BUF* $master]} { error "scan: [$net getName] is driven by logic ($master)" }
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    foreach inst $chain { odb::dbInst_destroy $inst }
}

# Stitches one chain from a scan input port through the flops to a scan output port. The flop's QN feeds
# the next SI, so the chain inverts at every flop. A buffer drives the output port.
proc stitch_chain {flops scan_in scan_out buffer} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    set out [[$block findBTerm $scan_out] getNet]
    remove_tie_driver $out
    set name [string map {[ _ ] {}} $scan_out]_buffer
    set drive [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    [$drive findITerm A] connect $net
    [$drive findITerm Y] connect $out
    $drive setLocation {*}[[lindex $flops end] getLocation]
    $drive setPlacementStatus PLACED
    return [llength $flops]
}

# Stitches a stitched chain again in a new order. The net at the old first flop's SI, behind the port's buffers,
# stays the head, and the buffer at the scan output takes the new last flop. Cells that fed only scan pins
# are removed. The chain still inverts at every flop.
proc restitch_chain {flops scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set head ""
    while {$head eq ""} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && $inst in $flops} {
                set head $net
                break
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$head eq ""} {
            if {$next eq ""} { error "scan: no chain starts at $scan_in" }
            set net $next
        }
    }

    # find the buffer at the scan output
    # Its input is taken over by the new last flop. What stood between it and the old last flop is left to
    # remove_unloaded, because a cell there may also serve the function.
    set tail ""
    foreach iterm [[[$block findBTerm $scan_out] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set tail [[$iterm getInst] findITerm A] }
    }
    if {$tail eq "" || $tail eq "NULL"} { error "scan: no buffer drives $scan_out" }

    foreach inst $flops { [$inst findITerm SI] disconnect }
    set net $head
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    remove_unloaded
    return [llength $flops]
}

# Removes buffers and inverters whose output drives nothing, and the nets left without pins.
proc remove_unloaded {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set found {}
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} { lappend found $inst; continue }
                if {[llength [$net getBTerms]]} continue
                set loads 0
                foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
                if {!$loads} { lappend found $inst }
            }
        }
        if {![llength $found]} break
        foreach inst $found {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
            incr removed
        }
    }
    return $removed
}

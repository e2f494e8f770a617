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

# Orders scan flops in vertical stripes from left to right, up one stripe and down the next. Each
# synchronizer's second stage follows its first, so the first stage feeds only the second and never ends a chain.
proc order_by_location {insts stripe} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $stripe)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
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

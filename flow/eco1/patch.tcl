# Release 1.2 ECO on release 1.1's routed top

source [file dirname [info script]]/../top/setup.tcl
source flow/common/scan.tcl
read_db $::env(ECO_START)
read_timing_libraries
set ::clock_tree_built 1
read_modes
set_wire_values
router_settings
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_LOGIC)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
file mkdir $reports

# record the start
# Every start cell keeps its place: new cells fill gaps only, and fill comes back in every gap they leave.
set start_insts [dict create]
set start_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        dict set start_insts [$inst getName] [[$inst getMaster] getName]
    }
}
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set fill_before [llength [$block getInsts]]
remove_fillers
set fill_before [expr {$fill_before - [llength [$block getInsts]]}]
puts "eco: $fill_before fill cells taken out"
global_route -start_incremental

# anchors of the two groups
# The counter goes with the gearbox in L3, the synchronizers and the read path with the ring node.
proc centroid {patterns} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count == 0} { error "eco: nothing matches $patterns" }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set anchor(core) [centroid {u_gearbox.aligned* u_gearbox.residue_length*}]
set anchor(ring) [centroid {u_node.out_data*}]
puts "eco: core group at $anchor(core), ring group at $anchor(ring)"

# names as the database keeps them
# A register's name from synthesis holds its bit in brackets, which the database escapes so that it is not read
# as a bus bit.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    return $inst
}

proc find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    return $net
}

# nets of the database
proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc net_distance {net x y} {
    set best Inf
    foreach iterm [$net getITerms] {
        set d [distance [$iterm getInst] $x $y]
        if {$d < $best} { set best $d }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set d [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$d < $best} { set best $d }
    }
    return $best
}

# A reference names a new net, nets of the database that carry the value, or start registers whose clock is
# wanted. Of several, the one closest to the place of the new pin serves.
proc eco_net {reference x y} {
    set block [ord::get_db_block]
    set kind [lindex $reference 0]
    set names [lrange $reference 1 end]
    if {$kind eq "new"} {
        set net [$block findNet [lindex $names 0]]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $names 0]] }
        return $net
    }
    set best ""
    set best_distance Inf
    foreach name $names {
        if {$kind eq "net"} {
            set net [find_net $name]
        } elseif {$kind eq "clock"} {
            set inst [find_inst $name]
            set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
        } else {
            error "eco: unknown reference $reference"
        }
        if {$net eq "NULL"} continue
        set d [net_distance $net $x $y]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco: the database has none of $reference" }
    return $best
}

# make the new cells
# New flops are made as their scan twins. Each cell starts at its group's anchor.
set new_insts {}
set group_of [dict create]
foreach cell $eco_cells {
    lassign $cell name master group
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive flavor]} {
        set master SDF${edge}x${drive}_${flavor}
    }
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create $block $cell_master [db_name $name]]
    lassign $anchor($group) x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    dict set group_of [$inst getName] $group
}

# connect the new cells
# New flops that take a clock of the tree get a leaf buffer of their own beside the leaf that they would join, so
# that the loads and the latency of that leaf's flops stay as they were.
set clock_sinks [dict create]
foreach pin $eco_pins {
    lassign $pin name pin_name reference
    set inst [find_inst $name]
    lassign $anchor([dict get $group_of [$inst getName]]) x y
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco: $name has no pin $pin_name" }
    set net [eco_net $reference $x $y]
    if {[lindex $reference 0] eq "clock"} {
        dict lappend clock_sinks [$net getName] $iterm
    } else {
        $iterm connect $net
    }
}
set leaf_count 0
dict for {name sinks} $clock_sinks {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[llength $sinks] < 4 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        foreach iterm $sinks { $iterm connect $net }
        continue
    }
    set master [expr {[llength $sinks] > 16 ? "BUFx8_ASAP7_75t_L" : [[$driver getMaster] getName]}]
    set leaf [odb::dbInst_create $block [$db findMaster $master] eco1_clock_leaf_$leaf_count]
    set leaf_net [odb::dbNet_create $block eco1_n_clock_leaf_$leaf_count]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect [[$driver findITerm A] getNet]
    [$leaf findITerm Y] connect $leaf_net
    foreach iterm $sinks { $iterm connect $leaf_net }
    set group [dict get $group_of [[[lindex $sinks 0] getInst] getName]]
    $leaf setOrient R0
    $leaf setLocation {*}$anchor($group)
    $leaf setPlacementStatus PLACED
    lappend new_insts $leaf
    dict set group_of [$leaf getName] $group
    puts "eco: [llength $sinks] new flops take the clock of [$driver getName] through [$leaf getName] ($master)"
    incr leaf_count
}

# give the changed registers their new inputs
set rewired_nets {}
set rewired_names {}
foreach pin $eco_rewire {
    lassign $pin name pin_name reference
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the database" }
    lassign [$inst getLocation] x y
    set iterm [$inst findITerm $pin_name]
    lappend rewired_nets [$iterm getNet]
    lappend rewired_names [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net $reference $x $y]
}

# remove what now drives nothing
# Only the cones that the rewired pins left are searched, so that no other start cell can go.
set removed {}
set queue $rewired_names
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set inst [$driver getInst]
    if {[regexp {^(SDF|DFF|ICG|TAPCELL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    set other_loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set out [$iterm getNet]
        if {$out eq "NULL" || $out eq $net} continue
        if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]]} { incr other_loads }
    }
    if {$other_loads} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    lappend queue {*}$inputs
}
puts "eco: [llength $new_insts] cells added, [llength $removed] start cells removed, [llength $rewired_nets] pins rewired"
global_connect

# place the new cells in the gaps nearest their anchors
# Every start cell stays locked until the end, so only new cells move.
proc place_new_cells {} {
    detailed_placement -max_displacement {400 200}
}
place_new_cells

# stitch the new flops into the top's own chains
# The core group joins chain 8 and the ring group chain 9, each after the chain's flop nearest the group, so no
# chain gets a new end. Each new flop takes the scan enable of that flop, and a buffer of its own drives the first
# new flop's scan input, so that hold repair can pad that pin without touching the start net.
proc next_scan_input {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set further {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { lappend further [[$inst findITerm Y] getNet] }
            }
        }
        set frontier $further
    }
    return ""
}

proc chain_flops {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set flops {}
    while {1} {
        set next [next_scan_input $net]
        if {$next eq ""} break
        lappend flops [list $next $net]
        set net [[$next findITerm QN] getNet]
    }
    puts "eco: the chain from $port holds [llength $flops] flops"
    return $flops
}

proc stitch_group {group port} {
    global anchor new_insts group_of
    set block [ord::get_db_block]
    set members {}
    foreach inst $new_insts {
        if {[dict get $group_of [$inst getName]] eq $group && [string match SDF* [[$inst getMaster] getName]]} {
            lappend members $inst
        }
    }
    if {![llength $members]} return
    set chain [chain_flops $port]
    lassign $anchor($group) x y

    # the chain's flop nearest the group, not a synchronizer's first stage and not the last
    set best ""
    set best_distance Inf
    for {set k 0} {$k < [llength $chain] - 1} {incr k} {
        set flop [lindex $chain $k 0]
        if {[string match *.stage1* [$flop getName]]} continue
        set d [distance $flop $x $y]
        if {$d < $best_distance} {
            set best $k
            set best_distance $d
        }
    }
    set after [lindex $chain $best 0]
    set before [lindex $chain [expr {$best + 1}] 0]
    set enable [[$after findITerm SE] getNet]

    # the new flops in a walk from the one nearest the chain's flop
    set ordered {}
    lassign [$after getLocation] last_x last_y
    set left $members
    while {[llength $left]} {
        set pick 0
        set pick_distance Inf
        for {set k 0} {$k < [llength $left]} {incr k} {
            set d [distance [lindex $left $k] $last_x $last_y]
            if {$d < $pick_distance} {
                set pick $k
                set pick_distance $d
            }
        }
        set inst [lindex $left $pick]
        lappend ordered $inst
        lassign [$inst getLocation] last_x last_y
        set left [lreplace $left $pick $pick]
    }
    set ordered [keep_synchronizers_together $ordered]

    # cut the chain before the next flop and put the new flops in
    set si [$before findITerm SI]
    set head [$si getNet]
    $si disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco1_scan_buffer_$group]
    $buffer setOrient R0
    $buffer setLocation {*}[[lindex $ordered 0] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $head
    set net [odb::dbNet_create $block eco1_n_scan_$group]
    [$buffer findITerm Y] connect $net
    foreach inst $ordered {
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $enable
        set net [[$inst findITerm QN] getNet]
    }
    $si connect $net
    lappend new_insts $buffer
    dict set group_of [$buffer getName] $group
    puts "eco: [llength $ordered] flops stitched into the chain of $port after [$after getName]"
}
stitch_group core {scan_in[8]}
stitch_group ring {scan_in[9]}

# buffer the new clock gate's output
# Synthesis gives the counter's clock gate all 32 flops, and its clock pins then slew at 158 ps at TT against the
# limit of 60. Leaf buffers of at most 12 flops each, like the tree's own leaves, take the load.
proc buffer_gated_clocks {} {
    global new_insts group_of
    set block [ord::get_db_block]
    set count 0
    foreach gate $new_insts {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set net [[$gate findITerm GCLK] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
            }
        }
        set clusters [expr {([llength $loads] + 11) / 12}]
        if {$clusters < 2} continue
        set size [expr {([llength $loads] + $clusters - 1) / $clusters}]
        set sorted [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
        for {set k 0} {$k < $clusters} {incr k} {
            set members [lrange $sorted [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
            set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] eco1_gated_leaf_$count]
            set leaf_net [odb::dbNet_create $block eco1_n_gated_leaf_$count]
            $leaf_net setSigType CLOCK
            [$leaf findITerm A] connect $net
            [$leaf findITerm Y] connect $leaf_net
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y iterm
                $iterm disconnect
                $iterm connect $leaf_net
                incr sum_x $x
                incr sum_y $y
            }
            $leaf setOrient R0
            $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $leaf setPlacementStatus PLACED
            lappend new_insts $leaf
            dict set group_of [$leaf getName] [dict get $group_of [$gate getName]]
            incr count
        }
        puts "eco: [llength $loads] flops behind [$gate getName] take $clusters leaf buffers"
    }
}
buffer_gated_clocks
global_connect
place_new_cells
write_db $build/6_4_place.odb

# repair the new logic's timing
# Start cells and nets are held, so repair sizes and buffers only what the ECO added. The placement estimates
# stand in for the wires until the final stage extracts them.
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
}
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
bar_cells
repair_design -max_wire_length 150
repair_timing -setup -skip_cell_moves -skip_gate_cloning -skip_pin_swap -setup_margin 30
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -skip_cell_moves -hold_margin 20 {*}$hold_repair_options
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
place_new_cells
check_placement -verbose

# route the new and changed nets
# Each net that reaches a new or moved cell, or lost a pin, loses its wires, and the router joins its pins afresh.
set touched [dict create]
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name] || [dict exists $start_insts $name]} continue
    lappend added "$name [[$inst getMaster] getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
foreach name $rewired_names {
    if {[$block findNet $name] ne "NULL"} { dict set touched $name 1 }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: [llength $added] cells added in all, [dict size $touched] nets to route, $rerouted of them present"
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/6_5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill every gap again
set fill_cells {}
foreach width {10 6 4 2 1} {
    lappend fill_cells DECAPx${width}_ASAP7_75t_L DECAPx${width}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_connect
check_placement -verbose

# start cells as they were
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# the changes, for the run record
set changes [open $build/eco_changes.txt w]
puts $changes "# cells added"
foreach line [lsort $added] { puts $changes "added $line" }
puts $changes "# start cells removed"
foreach line [lsort $removed] { puts $changes "removed $line" }
puts $changes "# nets routed again"
foreach name [lsort [dict keys $touched]] { puts $changes "net $name" }
close $changes
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets routed again"

# checkpoint
write_db $build/6_5_eco.odb

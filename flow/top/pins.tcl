# Top pins

# Pins are set one by one from the data flow, so the sample order along each notch edge is exact. Pins on a
# vertical edge use M4 and pins on a horizontal edge M5, each centred on its own track.
set pin_depth 0.5

# The router takes the space beyond a notch edge for a wide obstruction, which a pin must clear by 72 nm. Pins on
# the two notch edges, the only right and top edges with pins, therefore stop two M4 pitches short of the edge.
set notch_inset 0.096
set m4_track {0.012 0.048}
set m5_track {0.012 0.048}

proc on_track {value track} {
    lassign $track offset pitch
    expr {round((round(($value - $offset) / $pitch) * $pitch + $offset) * 1000) / 1000.0}
}

# spread ports evenly along one edge, in list order
proc spread_pins {ports edge fixed from to} {
    global pin_depth notch_inset m4_track m5_track
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    if {abs($step) < 0.096} {
        error "pins: $count pins on $edge between $from and $to leave less than two tracks each"
    }
    set position $from
    foreach port $ports {
        set along [expr {$position + $step / 2}]
        switch $edge {
            left {
                set location [list [expr {$fixed + $pin_depth / 2}] [on_track $along $m4_track]]
                place_pin -pin_name $port -layer M4 -location $location -pin_size [list $pin_depth 0.024]
            }
            right {
                set location [list [expr {$fixed - $notch_inset - $pin_depth / 2}] [on_track $along $m4_track]]
                place_pin -pin_name $port -layer M4 -location $location -pin_size [list $pin_depth 0.024]
            }
            bottom {
                set location [list [on_track $along $m5_track] [expr {$fixed + $pin_depth / 2}]]
                place_pin -pin_name $port -layer M5 -location $location -pin_size [list 0.024 $pin_depth]
            }
            top {
                set location [list [on_track $along $m5_track] [expr {$fixed - $notch_inset - $pin_depth / 2}]]
                place_pin -pin_name $port -layer M5 -location $location -pin_size [list 0.024 $pin_depth]
            }
        }
        set position [expr {$position + $step}]
    }
}

proc bits {name from to} {
    set names {}
    for {set bit $from} {$bit <= $to} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# equalizer samples
# Samples 0 to 79 are decided by tiles 0 to 4 and enter on the vertical notch edge from the top down, samples 80
# to 127 enter on the horizontal notch edge from the left. The last 12 um before the inner corner are kept for the
# control pins.
spread_pins [bits eq_sample 0 639] right $side [expr {$side - 3.0}] [expr {$half + 12.0}]
spread_pins [bits eq_sample 640 1023] top $half [expr {$side + 12.0}] [expr {2 * $side - 3.0}]

# equalizer controls and core clock at the inner corner
spread_pins [concat eq_valid eq_align_lock [bits eq_align_phase 0 3]] right $side \
    [expr {$half + 10.0}] [expr {$half + 2.0}]
spread_pins {core_clk core_rst_n} top $half [expr {$side + 2.0}] [expr {$side + 6.0}]

# FEC lanes under L3
# Each lane's valid, data, minimum and index pins sit together, lane 0 on the left.
set fec_ports {}
for {set lane 0} {$lane < 26} {incr lane} {
    lappend fec_ports "fec_valid\[$lane\]"
    lappend fec_ports {*}[bits fec_data [expr {10 * $lane}] [expr {10 * $lane + 9}]]
    lappend fec_ports {*}[bits fec_min_rel [expr {4 * $lane}] [expr {4 * $lane + 3}]]
    lappend fec_ports {*}[bits fec_weak_idx [expr {4 * $lane}] [expr {4 * $lane + 3}]]
}
spread_pins $fec_ports bottom 0.0 [expr {$l3_x + 1.0}] [expr {$l3_x + $tile_width - 1.0}]

# ring, scan and test controls on the left edge
# The ring enters at the top, where the top node and tile 0 are, and leaves at the bottom, where it returns.
set left_ports [concat ring_clk ring_rst_n ring_in_valid ring_in_sof [bits ring_in_data 0 15] \
    test_mode scan_en scan_clk [bits scan_in 0 10] [bits scan_out 0 10] \
    ring_out_valid ring_out_sof [bits ring_out_data 0 15]]
spread_pins $left_ports left 0.0 [expr {$side - 10.0}] 10.0

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced {, }]"
}
puts "pins: [llength [$block getBTerms]] ports placed"

# Top power grid

source [file dirname [info script]]/setup.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# Bumps sit at 50 um pitch from (25, 25), VDD where the column and row numbers add up to an even number. Each
# column has a VDD strap on M9 4 um left of the bump centres and a VSS strap 4 um right, and each row the same on
# M8 below and above, so a strap passes under its own rail's bumps only.
set bump_pitch 50.0
set bump_start 25.0
set strap_offset 4.0
set strap_width 1.6

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
# Strap offsets count from the core's corner, which lies inside the die's.
set core_corner [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set first_strap [expr {$bump_start - $strap_offset - $core_corner}]
set strap_spacing [expr {2 * $strap_offset - $strap_width}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset $first_strap -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset $first_strap -starts_with POWER

# straps between the bumps
# A second pair on each layer halfway between the bump rows and columns doubles the mesh. These straps tap no bump.
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset [expr {$first_strap + $bump_pitch / 2}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset [expr {$first_strap + $bump_pitch / 2}] -starts_with POWER

# notch straps
# The right leg's upper bump row would stand across the notch, so the leg's top 40 um were fed over M7 alone and
# dropped 1.8% on VSS. An M8 pair right under the notch, one strap per rail and tapping no bump, ties the M9 straps
# together there.
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set notch_pair [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2 - 8.0}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing 2.4 -pitch $bump_pitch -number_of_straps 1 \
    -offset [expr {$notch_pair - $core_bottom}] -starts_with POWER

# vias
# Above M6 the default cut arrays break the via spacing rules, so each connection gets its own cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# A tile's supply pins are its M6 straps, which the core grid's M7 straps cross.
define_pdn_grid -macro -cells mlse_tile -name tile -voltage_domains CORE -halo {1.0 1.08 1.0 1.08}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# Each M8 and M9 strap runs the whole core. Trimmed at its last via, it ended inside the pads of the outermost bump
# rows, where sign-off's feed points then lay on no wire.
pdngen -skip_trim

# strap positions against the bumps
set tech [ord::get_db_tech]
proc strap_centres {net_name layer_name} {
    global block tech
    set centres {}
    set layer [$tech findLayer $layer_name]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} continue
            if {$layer_name eq "M9"} {
                lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            } else {
                lappend centres [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    lsort -real -unique $centres
}
foreach net_name {VDD VSS} side {-1 1} {
    set expected [expr {$bump_start + $side * $strap_offset}]
    foreach layer_name {M9 M8} {
        set centres [strap_centres $net_name $layer_name]
        puts "pdn: $net_name has [llength $centres] $layer_name straps"
        foreach centre $centres {
            set notch_centre [expr {$notch_pair + ($net_name eq "VSS" ? $strap_width + 2.4 : 0)}]
            if {$layer_name eq "M8" && abs($centre - $notch_centre) < 0.01} continue
            set step [expr {$bump_pitch / 2}]
            set off [expr {fmod($centre - $expected + 1000 * $bump_pitch, $step)}]
            if {min($off, $step - $off) > 0.01} {
                error "pdn: $net_name $layer_name strap at $centre is neither $strap_offset um from its bumps nor halfway"
            }
        }
    }
}

# bump feed points
# The sign-off drop analysis is fed at the bumps. Each bump gives three points on its own rail's M9 strap, 6 um
# apart along the strap, within the bump's pad, and each must lie on the strap.
proc strap_under_pad {net_name x low high} {
    global block tech
    set layer [$tech findLayer M9]
    set best {}
    set best_length 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {abs($centre - $x) > 0.01} continue
            set from [expr {max($low, [ord::dbu_to_microns [$box yMin]])}]
            set to [expr {min($high, [ord::dbu_to_microns [$box yMax]])}]
            if {$to - $from > $best_length} {
                set best [list $from $to]
                set best_length [expr {$to - $from}]
            }
        }
    }
    return $best
}

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set side [ord::dbu_to_microns [$die yMax]]
set half [expr {$side / 2}]
set pad 16.0
set sources [dict create VDD {} VSS {}]
set bumps 0
for {set column 0} {$bump_start + $column * $bump_pitch < $width} {incr column} {
    set x [expr {$bump_start + $column * $bump_pitch}]
    for {set row 0} {$bump_start + $row * $bump_pitch < $side} {incr row} {
        set y [expr {$bump_start + $row * $bump_pitch}]
        set right [expr {$x + $pad / 2}]
        set top [expr {$y + $pad / 2}]
        if {$right > $width || $top > $side || ($right > $side && $top > $half)} continue
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set strap_x [expr {$x + ($net_name eq "VDD" ? -$strap_offset : $strap_offset)}]
        set span [strap_under_pad $net_name $strap_x [expr {$y - $pad / 2}] [expr {$y + $pad / 2}]]
        if {![llength $span]} { error "pdn: no $net_name strap under the bump at $x $y" }
        lassign $span low high
        foreach shift {-6 0 6} {
            set point [expr {$y + $shift}]
            if {$point < $low || $point > $high} { error "pdn: $net_name feed point $strap_x $point lies on no strap" }
            dict lappend sources $net_name [list M9 $strap_x $point]
        }
        incr bumps
    }
}
puts "pdn: $bumps bumps inside the outline"

# sign-off sources
set file [open $build/3_bumps.toml w]
puts $file "# Bump feed points of mlse_top, three a bump on its own rail's M9 strap"
puts $file "\[power.sources\]"
foreach net_name {VDD VSS} {
    set points [lmap point [dict get $sources $net_name] {
        lassign $point layer x y
        format {["%s", %.3f, %.3f]} $layer $x $y
    }]
    puts $file "$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $file

# checks
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# checkpoint
write_db $build/3_pdn.odb
write_def $build/3_pdn.def

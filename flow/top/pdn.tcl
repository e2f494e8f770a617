# Top power grid

source [file dirname [info script]]/setup.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
# Bumps sit at 50 um pitch from (25, 25), VDD where the column and row numbers add up to an even number.
set bump_pitch 50.0
set bump_start 25.0
set pad 16.0

# mesh sizes
# M8 and M9 carry nothing but power, so each is a mesh of 2 um straps, the widest the rules allow, alternating
# VDD and VSS at 3.125 um. Eight pairs fit one bump pitch exactly, so every pad has two straps of each rail wholly
# under it, in the same place at every bump. The 1.125 um gap clears the 1 um spacing of wide lines.
set mesh_width 2.0
set mesh_pair_pitch [expr {$bump_pitch / 8}]
set mesh_spacing [expr {$mesh_pair_pitch / 2 - $mesh_width}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7

# Strap offsets count from the core's corner, which lies inside the die's.
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set side [ord::dbu_to_microns [$die yMax]]
set half [expr {$side / 2}]

# Offsets give strap centres, which lie a quarter pitch either side of each bump centre. A pad at x therefore
# covers the VSS straps at x - 1.5625 and x + 4.6875 and the VDD straps at x + 1.5625 and x - 4.6875.
set mesh_offset [expr {$bump_start - $mesh_pair_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pair_pitch \
    -offset [expr {fmod($mesh_offset - $core_y + 10 * $mesh_pair_pitch, $mesh_pair_pitch)}] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pair_pitch \
    -offset [expr {fmod($mesh_offset - $core_x + 10 * $mesh_pair_pitch, $mesh_pair_pitch)}] -starts_with GROUND

# vias
# Above M6 the default cut arrays break the via spacing rules, so each connection gets its own cut pitch. Every
# crossing of two straps of one rail gets a full array.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# A tile's supply pins are its M6 straps, and the top's M7 straps over it join them. The M7 straps over a tile
# come from its own grid, whose density follows the top's M7 wires there: tiles 3 and 4 carry the upper row's
# results down to the bottom strip on about 12% of their M7 tracks, and no other tile carries top wires.
set crossed_tiles {}
set free_tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} continue
    if {[regexp {tile[34]$} [$inst getName]]} {
        lappend crossed_tiles [$inst getName]
    } else {
        lappend free_tiles [$inst getName]
    }
}
if {[llength $crossed_tiles] != 2 || [llength $free_tiles] != 6} { error "pdn: tiles found: $crossed_tiles $free_tiles" }
foreach {name instances pitch} [list crossed $crossed_tiles 5.4 free $free_tiles 2.7] {
    define_pdn_grid -macro -instances $instances -name tile_$name -voltage_domains CORE -halo {1.0 1.08 1.0 1.08}
    add_pdn_stripe -grid tile_$name -layer M7 -width 0.544 -pitch $pitch -offset [expr {$pitch / 4}]
    add_pdn_connect -grid tile_$name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid tile_$name -layers {M7 M8} -cut_pitch 0.08
}

# VSS straps at the right edge
# The pattern's last VSS strap on M5 and M7 stands 10.3 um inside the core's right edge, and at 1.0 GHz the input
# registers of the notch's right end drew 16.7 mV along the M1 rails there (run top_018). One more VSS strap on each
# layer, a quarter pitch past the last VDD strap, brings every cell there within 2.2 um of one.
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set strap_pitch 10.8
set strap_offset 2.7
set edge_offset [expr {$strap_offset + $strap_pitch * floor(($core_right - $core_x - $strap_offset) / $strap_pitch) \
    + $strap_pitch / 4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch $strap_pitch -offset $edge_offset -number_of_straps 1 -nets VSS
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $strap_pitch -offset $edge_offset -number_of_straps 1 -nets VSS

# keep V7 clear of the notch
# The router takes the notch for an obstruction on every layer, which a 2 um M8 strap must clear by 1 um. The grid
# stops the upper half's M8 straps 1 um short of it, but where such an end lies on an M7 strap of its rail, it draws
# the full V7 array and stretches the strap back over it, 0.81 um from the notch (run top_014). V7 is therefore
# blocked within 1 um of the notch while the grid is built, and those crossings get narrower arrays below.
set notch_clearance 1.0
set clear_x [ord::microns_to_dbu [expr {$side - $notch_clearance}]]
set clear_y [ord::microns_to_dbu [expr {$half - $notch_clearance}]]
set v7_block [odb::dbObstruction_create $block [$tech findLayer V7] $clear_x $clear_y \
    [ord::microns_to_dbu $width] [ord::microns_to_dbu $side]]

# Each M8 and M9 strap runs the whole core. Trimmed at its last via, it ended inside the pads of the outermost bump
# rows, where sign-off's feed points then lay on no wire.
pdngen -skip_trim
odb::dbObstruction_destroy $v7_block

# V7 arrays at the notch
# Each M8 strap that ends on an M7 strap of its rail next to the notch gets a V7 array as wide as their overlap,
# with the cut size, pitch and enclosures of the grid's own arrays.
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set notch_edge [ord::microns_to_dbu $side]
set notch_vias 0
foreach net_name {VDD VSS} {
    set m7_straps {}
    set m8_ends {}
    set full_via ""
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$full_via eq "" && $via ne "NULL" && [$via getBottomLayer] eq $m7 && [$via getTopLayer] eq $m8} {
                    set full_via $via
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend m7_straps $box
            } elseif {[$box getTechLayer] eq $m8 && [$box xMax] >= $clear_x && [$box xMax] < $notch_edge} {
                lappend m8_ends [list $swire $box]
            }
        }
    }
    if {$full_via eq ""} { error "pdn: no V7 array found on $net_name" }
    foreach end $m8_ends {
        lassign $end swire strap
        foreach m7_strap $m7_straps {
            if {[$m7_strap xMin] >= [$strap xMax] || [$m7_strap xMax] <= [$strap xMax]} continue
            if {[$m7_strap yMin] > [$strap yMin] || [$m7_strap yMax] < [$strap yMax]} continue
            set params [$full_via getViaParams]
            set overlap [expr {[$strap xMax] - [$m7_strap xMin]}]
            set cut [$params getXCutSize]
            set pitch [expr {$cut + [$params getXCutSpacing]}]
            set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
            set columns [expr {($overlap - 2 * $enclosure - $cut) / $pitch + 1}]
            if {$columns < 1} continue
            $params setNumCutCols $columns
            set name "[$full_via getName]_notch_$columns"
            set via [$block findVia $name]
            if {$via eq "NULL"} {
                set via [odb::dbVia_create $block $name]
                $via setViaGenerateRule [$full_via getViaGenerateRule]
                $via setViaParams $params
            }
            set x [expr {([$m7_strap xMin] + [$strap xMax]) / 2}]
            set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr notch_vias
        }
    }
}
puts "pdn: $notch_vias V7 arrays narrowed to fit at the notch"

# lowest row under the FEC pins
# The M5 straps stop short of the M5 pins on the bottom edge, above the lowest row's VSS rail, so under the FEC pins
# that rail meets no strap and carries its cells' current along M1 to the next strap. At 1.0 GHz the hold cells of the
# FEC outputs sat on it at 33 mV of drop (run top_018). Each VSS strap there gets an M3 stub down to that rail, from
# its via stack on the next VSS rail up, with the grid's own M2 to M3 via at the lower end.
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m5 [$tech findLayer M5]
set stack_via ""
set vss_straps {}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$stack_via eq "" && $via ne "NULL" && [$via getBottomLayer] eq $m2 && [$via getTopLayer] eq $m3} {
                set stack_via $via
            }
        } elseif {[$box getTechLayer] eq $m5} {
            lappend vss_straps [list $swire $box]
        }
    }
}
if {$stack_via eq ""} { error "pdn: no M2 to M3 via found on VSS" }
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set low_rail [ord::microns_to_dbu $core_y]
set next_rail [ord::microns_to_dbu [expr {$core_y + 2 * $row_height}]]
set stub_half [ord::microns_to_dbu 0.045]
set landing [ord::microns_to_dbu 0.017]
set stubs 0
foreach strap $vss_straps {
    lassign $strap swire box
    if {[$box yMin] <= $low_rail + $landing || [$box yMin] > $next_rail} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    odb::dbSBox_create $swire $m3 [expr {$x - $stub_half}] [expr {$low_rail - $landing}] [expr {$x + $stub_half}] \
        [expr {$next_rail + $landing}] STRIPE
    odb::dbSBox_create $swire $stack_via $x $low_rail STRIPE
    incr stubs
}
puts "pdn: $stubs M3 stubs join the lowest VSS rail to the straps that stop above it"

# mesh straps under a bump
# Returns the M9 boxes of a net that lie wholly inside the pad at x, y, each as its x centre and y span.
proc straps_under_pad {net_name x y} {
    global block tech pad
    set layer [$tech findLayer M9]
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            set low [ord::dbu_to_microns [$box xMin]]
            set high [ord::dbu_to_microns [$box xMax]]
            if {$low < $x - $pad / 2 || $high > $x + $pad / 2} continue
            lappend found [list [expr {($low + $high) / 2}] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box yMax]]]
        }
    }
    return $found
}

# bump feed points
# The sign-off drop analysis is fed at the bumps, as a bump's via array feeds the straps under its pad: five points
# 3 um apart along each of the two straps of its rail that lie wholly under the pad.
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
        set straps [straps_under_pad $net_name $x $y]
        if {[llength $straps] != 2} {
            error "pdn: [llength $straps] $net_name M9 straps under the bump at $x $y, where two belong: $straps"
        }
        foreach strap $straps {
            lassign $strap strap_x low high
            foreach shift {-6 -3 0 3 6} {
                set point [expr {$y + $shift}]
                if {$point < $low || $point > $high} { error "pdn: $net_name feed point $strap_x $point lies on no strap" }
                dict lappend sources $net_name [list M9 $strap_x $point]
            }
        }
        incr bumps
    }
}
puts "pdn: $bumps bumps inside the outline"
foreach net_name {VDD VSS} {
    puts "pdn: $net_name has [llength [dict get $sources $net_name]] feed points"
}

# sign-off sources
set file [open $build/3_bumps.toml w]
puts $file "# Bump feed points of mlse_top, ten a bump on the two M9 straps of its rail under its pad"
puts $file "# Generated by the top's grid stage (flow/top/pdn.tcl); make copies it here from the build folder."
puts $file "\[power.sources\]"
foreach net_name {VDD VSS} {
    set points [lmap point [dict get $sources $net_name] {
        lassign $point layer x y
        format {["%s", %.4f, %.3f]} $layer $x $y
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

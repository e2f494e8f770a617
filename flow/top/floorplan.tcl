# Top floorplan

source [file dirname [info script]]/setup.tcl

# libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_timing_libraries
read_verilog $::env(TOP_NETLIST)
link_design mlse_top
read_sdc $func_sdc

# tile size from its abstract
set block [ord::get_db_block]
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile"} continue
    set inst
}]]
if {[llength $tiles] != 8} {
    error "floorplan: found [llength $tiles] instances of mlse_tile, expected 8"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
puts "floorplan: tile $tile_width x $tile_height um"

# bands and channels in um
set left_strip 8.0
set channel 8.0
set notch_strip_vertical 14.0
set notch_strip_horizontal 8.0
set top_strip 15.0
set spine 12.0
set bottom_strip_left 18.0
set bottom_strip_right 13.0

# side of the square left half
# The box is 2S by S. The left half holds two rows of three slots and the right leg one row, so S is the largest
# of the three sums. It is rounded up to two rows, which is also ten sites, so that S/2 falls on a row too.
set row_height 0.27
set site_width 0.054
set half_width [expr {$left_strip + 3 * $tile_width + 2 * $channel + $notch_strip_vertical}]
set left_height [expr {$bottom_strip_left + 2 * $tile_height + $spine + $top_strip}]
set leg_height [expr {2 * ($bottom_strip_right + $tile_height + $notch_strip_horizontal)}]
set side_raw [tcl::mathfunc::max $half_width $left_height $leg_height]
set side [expr {ceil($side_raw / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set side [expr {round($side * 1000) / 1000.0}]
set half [expr {$side / 2}]
puts [format "floorplan: width needs %.2f, left half %.2f, right leg %.2f; box %.2f x %.2f um" \
    $half_width $left_height $leg_height [expr {2 * $side}] $side]

# spare height into the strips
set spare_left [expr {$side - $left_height}]
set top_strip [expr {$top_strip + $spare_left / 2}]
set bottom_strip_left [expr {$bottom_strip_left + $spare_left / 2}]
set bottom_strip_right [expr {$bottom_strip_right + $half - $leg_height / 2}]
set notch_strip_vertical [expr {$notch_strip_vertical + $side - $half_width}]
puts [format "floorplan: top strip %.2f, bottom strip %.2f left and %.2f right, vertical notch strip %.2f um" \
    $top_strip $bottom_strip_left $bottom_strip_right $notch_strip_vertical]

# L-shaped die
# The equalizer takes the upper right quarter, so the outline runs in at the notch corner (side, half).
# The rows stop two rows short of every edge, so that the rails on the outermost rows lie inside the die.
proc l_shape {side half margin} {
    set far [expr {2 * $side - $margin}]
    list $margin $margin $far $margin $far [expr {$half - $margin}] [expr {$side - $margin}] [expr {$half - $margin}] \
        [expr {$side - $margin}] [expr {$side - $margin}] $margin [expr {$side - $margin}]
}
initialize_floorplan -die_area [l_shape $side $half 0] -core_area [l_shape $side $half 0.54] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# slots
# Every tile keeps R0, so win_ faces up into its feeding band and dec_ down toward the bottom strip. A tile's pins
# sit on its own M4 and M5 tracks, so its corner goes on a point where the top's tracks meet them: x on 0.432 um,
# which is both the site and the M5 pitch, and y on the M4 pitch of 0.048 um. The tile's height is a whole number
# of M4 pitches, so the spine keeps its exact width.
proc snap {value step} { expr {round(round($value / $step) * $step * 1000) / 1000.0} }
set grid_x 0.432
set grid_y 0.048
set column_x {}
for {set column 0} {$column < 3} {incr column} {
    lappend column_x [snap [expr {$left_strip + $column * ($tile_width + $channel)}] $grid_x]
}
set lower_y [snap $bottom_strip_left $grid_y]
set upper_y [snap [expr {$lower_y + $tile_height + $spine}] $grid_y]
set leg_y [snap $bottom_strip_right $grid_y]
set leg_x {}
for {set column 0} {$column < 3} {incr column} {
    lappend leg_x [snap [expr {$side + $channel + $column * ($tile_width + $channel)}] $grid_x]
}
set slots [list \
    [list [lindex $column_x 0] $upper_y] [list [lindex $column_x 1] $upper_y] [list [lindex $column_x 2] $upper_y] \
    [list [lindex $column_x 0] $lower_y] [list [lindex $column_x 1] $lower_y] \
    [list [lindex $leg_x 0] $leg_y] [list [lindex $leg_x 1] $leg_y] [list [lindex $leg_x 2] $leg_y]]

# place tiles by their index
foreach inst $tiles {
    set name [$inst getName]
    if {![regexp {(\d+)\D*$} $name -> index] || $index > 7} {
        error "floorplan: no tile index in $name"
    }
    lassign [lindex $slots $index] x y
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: $name at $x $y"
}

# L3 keeps the gearbox and output stage
set l3_x [lindex $column_x 2]

# strips and channels kept mostly for wires
# Partial blockages cap the cell density of every band, so that the gearbox stays in L3 and each band keeps room
# for its registers, repeaters and the wires of its worst cut. The notch strips hold the pin, word and window
# registers of the samples that enter there, so they are capped higher.
set band_density 30
set notch_density 60
set tile_top_lower [expr {$lower_y + $tile_height}]
set tile_top_upper [expr {$upper_y + $tile_height}]
set tile_top_leg [expr {$leg_y + $tile_height}]
set notch_left [expr {$l3_x + $tile_width}]
set bands [list \
    [list 0 $tile_top_upper $side $side] \
    [list 0 $tile_top_lower $side $upper_y] \
    [list 0 0 $side $lower_y] \
    [list $side 0 [expr {2 * $side}] $leg_y] \
    [list $notch_left $lower_y $side $tile_top_lower] \
    [list 0 $lower_y [lindex $column_x 0] $tile_top_lower] \
    [list 0 $upper_y [lindex $column_x 0] $tile_top_upper]]
for {set column 0} {$column < 2} {incr column} {
    set gap_left [expr {[lindex $column_x $column] + $tile_width}]
    set gap_right [lindex $column_x [expr {$column + 1}]]
    lappend bands [list $gap_left $lower_y $gap_right $tile_top_lower]
    lappend bands [list $gap_left $upper_y $gap_right $tile_top_upper]
}
set gap_left $side
foreach x $leg_x {
    lappend bands [list $gap_left $leg_y $x $tile_top_leg]
    set gap_left [expr {$x + $tile_width}]
}
lappend bands [list $gap_left $leg_y [expr {2 * $side}] $tile_top_leg]
foreach band $bands {
    create_blockage -region $band -max_density $band_density
}
set notch_strips [list \
    [list $side $tile_top_leg [expr {2 * $side}] $half] \
    [list $notch_left $upper_y $side $tile_top_upper]]
foreach strip $notch_strips {
    create_blockage -region $strip -max_density $notch_density
}

# top routing only on M7 over the tiles
# The blockage stops 1 um inside the outline, so that pin stubs on the tile's edges stay reachable.
set tech [ord::get_db_tech]
foreach inst $tiles {
    set box [$inst getBBox]
    set inset [ord::microns_to_dbu 1.0]
    foreach layer_name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# rows, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 -halo_width_y 1.08

# pins
source [file dirname [info script]]/pins.tcl

# checkpoint
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
report_design_area

# Tile floorplan

source flow/tile/settings.tcl
source flow/common/platform.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc $func_sdc

# sum the cell area and the scan growth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match DFF* [$master getName]]} { incr flops }
}
set db [ord::get_db]
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_growth [expr {$flops * ([$scan getWidth] - [$plain getWidth]) * [$scan getHeight] / double($dbu * $dbu)}]

# size the outline
# The core holds the final cell area at the target utilization. The tile's aspect then makes the box twice as
# wide as high: three tile columns with two channels and two vertical strips span half the width, and one tile row
# with the bottom and notch strips spans half the height, so 3 * width = 2 * height + offset. Putting that width
# into (width - 2 * margin) * (height - 2 * margin) = core area leaves a quadratic in the height.
set final_area [expr {($cell_area + $scan_growth) * (1.0 + $growth_allowance)}]
set core_target [expr {$final_area / $target_utilization}]
set offset [expr {2 * ($bottom_strip + $notch_strip) - 2 * $channel - $vertical_strip - $left_strip}]
set linear [expr {$offset - 10 * $core_margin}]
set constant [expr {2 * $core_margin * ($offset - 6 * $core_margin) + 3 * $core_target}]
set height [expr {(-$linear + sqrt($linear * $linear + 8 * $constant)) / 4}]
set rows [expr {int(ceil(($height - 2 * $core_margin) / $row_height))}]
set sites [expr {int(ceil(((2.0 * $height + $offset) / 3.0 - 2 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, %d flops, scan %.1f um2, final %.1f um2" $cell_area $flops $scan_growth $final_area]
puts [format "floorplan: derived die %.3f x %.3f um" $die_width $die_height]

# keep the frozen outline
lassign $frozen_die die_width die_height
set sites [expr {int(round(($die_width - 2 * $core_margin) / $site_width))}]
set rows [expr {int(round(($die_height - 2 * $core_margin) / $row_height))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows of %d sites), %.1f%% of the core for the final area" \
    $die_width $die_height $core_width $core_height $rows $sites [expr {100.0 * $final_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# place taps and row ends
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# place the pins
# Spreads the ports evenly over a stretch of one edge, in the order given, from a fraction of the edge to another.
proc spread_pins {ports edge layer from to} {
    global die_width die_height
    set count [llength $ports]
    set length [expr {$edge in {top bottom} ? $die_width : $die_height}]
    set step [expr {($to - $from) * $length / $count}]
    set position [expr {$from * $length + $step / 2}]
    foreach port $ports {
        switch $edge {
            top    { set location [list $position $die_height] }
            bottom { set location [list $position 0] }
            left   { set location [list 0 $position] }
            right  { set location [list $die_width $position] }
        }
        place_pin -pin_name [get_full_name $port] -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Sorts bus bits by index, so that sample j of the window lands left of sample j+1.
proc by_index {ports} {
    set indexed {}
    foreach port $ports {
        regexp {\[(\d+)\]$} [get_full_name $port] -> index
        lappend indexed [list $index $port]
    }
    lmap pair [lsort -integer -index 0 $indexed] { lindex $pair 1 }
}

# take windows in from the top strip
set window [concat [get_ports win_valid] [by_index [get_ports win_sample*]]]
spread_pins $window top $pin_layer_vertical 0.02 0.98

# send decisions out to the bottom strip, each bit beside its reliability
set decisions [concat [get_ports cfg_loaded] [get_ports dec_valid]]
set bits [by_index [get_ports dec_bit*]]
set reliabilities [by_index [get_ports dec_rel*]]
for {set k 0} {$k < [llength $bits]} {incr k} {
    lappend decisions [lindex $bits $k] {*}[lrange $reliabilities [expr {4 * $k}] [expr {4 * $k + 3}]]
}
spread_pins $decisions bottom $pin_layer_vertical 0.02 0.98

# run ring and scan left to right through the tiles
set ring_in [concat [get_ports ring_in_valid] [get_ports ring_in_sof] [by_index [get_ports ring_in_data*]]]
set ring_out [concat [get_ports ring_out_valid] [get_ports ring_out_sof] [by_index [get_ports ring_out_data*]]]
spread_pins $ring_in left $pin_layer_horizontal 0.60 0.90
spread_pins $ring_out right $pin_layer_horizontal 0.60 0.90
spread_pins [get_ports {core_rst_n ring_rst_n scan_en}] left $pin_layer_horizontal 0.10 0.25
spread_pins [by_index [get_ports scan_in*]] left $pin_layer_horizontal 0.30 0.40
spread_pins [by_index [get_ports scan_out*]] right $pin_layer_horizontal 0.30 0.40

# centre the clocks on the left edge
spread_pins [get_ports {core_clk ring_clk}] left $pin_layer_horizontal 0.48 0.52

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def

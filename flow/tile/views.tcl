# Tile abstract and timing views

source flow/tile/settings.tcl
read_db $build/6_final.odb
source flow/common/platform.tcl

# Writes a copy of the constraints without driving cells. The model would otherwise count the driver of the
# clock port into every arc, and the top times its own drivers.
set views $build/views
file mkdir $views
set source [open $func_sdc]
set copy [open $views/views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

# time the routed tile at this corner alone
# One corner a session, because with several loaded the fast view takes the slow clock-to-output.
set ::clock_tree_built 1
read_sdc $views/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_model -library_name mlse_tile_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

# write one abstract for every corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "views: $views/$design.lef"
}

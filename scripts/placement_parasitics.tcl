# Estimated parasitics of a tile before detailed routing

# read the tile at the stage with its typical views
# PARASITICS_STAGE is 5_place, or 6_2_groute to price the wires by the global route.
set ::env(FLOW_CORNER) TT
set build $::env(TILE_BUILD)
set stage $::env(PARASITICS_STAGE)
read_db $build/$stage.odb
source flow/common/platform.tcl

# estimate the wires and write them out
# Clock wires are priced as the tree stage prices them.
set_wire_rc -clock -layer M5
if {$stage eq "5_place"} {
    estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
} else {
    read_guides $build/$stage.guide
    estimate_parasitics -global_routing -spef_file $::env(PARASITICS_SPEF)
}
write_verilog $::env(PARASITICS_SPEF).v
puts "placement_parasitics: wrote $::env(PARASITICS_SPEF)"

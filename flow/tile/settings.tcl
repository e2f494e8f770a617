# Tile flow settings

set design mlse_tile
set build $::env(TILE_BUILD)
set func_sdc constraints/mlse_tile.func.sdc
set shift_sdc constraints/mlse_tile.shift.sdc

# floorplan
# The outline follows from the cell area at the target utilization, with room for growth.
set target_utilization 0.58
set growth_allowance 0.10
set core_margin 1.08
set bottom_strip 18.0
set notch_strip 8.0
set channel 12.0
set vertical_strip 12.0
set left_strip 10.0
set site_width 0.054
set row_height 0.270

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set supply_pin_layer M6

# placement
set place_density 0.62

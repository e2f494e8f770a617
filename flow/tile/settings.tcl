# Tile flow settings

set design mlse_tile
set build $::env(TILE_BUILD)
set func_sdc constraints/mlse_tile.func.sdc
set shift_sdc constraints/mlse_tile.shift.sdc

# grade
# The flow builds for the 1.0 GHz grade, and the 830 MHz grade is signed off on the same layout. The grade file
# sets the period and the figures derived from it, which the functional constraints read.
set grade 1ghz
if {[info exists ::env(FLOW_GRADE)]} { set grade $::env(FLOW_GRADE) }
set grade_sdc constraints/grade_$grade.sdc
source $grade_sdc

# floorplan
# The outline followed from the cell area at the target utilization, with room for growth, until it was frozen
# at RTL freeze; the derivation is still printed beside it.
set target_utilization 0.58
set growth_allowance 0.10
set frozen_die {99.846 146.88}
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

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40

# timing repair
# Hold keeps 6 ps in hand, because hold inside the tile reads 4 to 6 ps worse in flat timing than alone.
set setup_margin 10
set hold_margin 6

# settings of the router in use
# tools/ keeps what only one router understands, and the make include names the file. Options that only one
# router's hold repair takes reach the stages through hold_repair_options.
set hold_repair_options {}
proc router_settings {} {
    if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
}

# fill
# Fillers alone fill the rows: decap cells placed after routing can break spacing to the wires.
# Each Vt has its own fillers, which the placer puts beside cells of that Vt.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat $filler_cells TAPCELL_ASAP7_75t_L]

# Tile power grid

source flow/tile/settings.tcl
read_db $build/2_floorplan.odb
source flow/common/platform.tcl

# connect the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# define the grid
# Rails on M1 and M2 follow the rows. M5 runs vertical straps and M6 horizontal ones, whose shapes become the
# tile's supply pins, so that the top's vertical M7 straps cross them anywhere over the tile.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# join the layers
# Cut pitches keep the via arrays apart by the deck's cut spacing, which the default arrays break on ASAP7.
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6} -cut_pitch {0.096 0.322}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/3_pdn.odb
write_def $build/3_pdn.def

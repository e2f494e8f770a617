# Top fill

source [file dirname [info script]]/setup.tcl
read_db $build/6_3_route.odb

# fill every gap in the rows
# Fillers alone, without decaps, because decaps placed after routing can break spacing to wires. Each Vt gets
# its own, so that a gap between two SLVT cells keeps their implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# checkpoint
write_db $build/6_4_fill.odb

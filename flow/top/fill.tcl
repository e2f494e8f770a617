# Top fill

source [file dirname [info script]]/setup.tcl
read_db $build/6_2_groute.odb

# fill every gap in the rows
# Nine tenths of the top's rows are empty, and one- and two-site fillers alone came to 1.5 million cells. Wide
# decaps take most of the gaps and fillers the rest, before detailed routing, so that the router sees the decaps'
# M1. Each Vt gets its own, so that a gap between two SLVT cells keeps their implant.
set fill_cells {}
foreach width {10 6 4 2 1} {
    lappend fill_cells DECAPx${width}_ASAP7_75t_L DECAPx${width}_ASAP7_75t_SL
}
lappend fill_cells FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
filler_placement $fill_cells
global_connect
check_placement -verbose

# checkpoint
write_db $build/6_3_fill.odb

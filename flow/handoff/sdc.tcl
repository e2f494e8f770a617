# Hand-off constraints of one mode

set design $::env(HANDOFF_DESIGN)
set mode $::env(FLOW_MODE)
set handoff $::env(HANDOFF_DIR)

# load the final layout at the slow and fast corners
if {$design eq "mlse_tile"} {
    source flow/tile/settings.tcl
    read_db $build/6_final.odb
    source flow/common/platform.tcl
} else {
    source flow/top/setup.tcl
    read_db $build/6_final.odb
    read_timing_libraries
}
foreach name $corners {
    read_spef -corner $name $handoff/${design}_$name.spef
}

# Read the committed constraints on the built tree and write them back. The port delays then name the register
# nearest the mean clock arrival, which the constraints pick while they are read, so the written file needs no
# helper script.
set ::clock_tree_built 1
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
read_sdc $sdc
# The functional constraints depend on the grade, whose name the file carries.
set name $mode
if {$mode eq "func"} {
    append name _$grade
}
write_sdc $handoff/$design.$name.sdc
puts "handoff: $handoff/$design.$name.sdc from $grade_sdc and $sdc"

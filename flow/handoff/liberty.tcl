# Top timing view of one corner

source flow/top/setup.tcl
set corner [lindex $corners 0]
set handoff $::env(HANDOFF_DIR)
read_db $build/6_final.odb
read_timing_libraries

# Writes a copy of the functional constraints without driving cells. The model would otherwise count the driver
# of each clock port into every arc, and the chip times its own drivers.
set copy_path $::env(HANDOFF_WORK)/mlse_top_views_$corner.sdc
set source [open $func_sdc]
set copy [open $copy_path w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy

# time the routed top at this corner alone
# One corner a session, because with several loaded the fast model takes the slow clock-to-output. The
# parasitics come first, so that the port delays count from the mean clock arrival on extracted wires.
read_spef $handoff/mlse_top_$corner.spef
set ::clock_tree_built 1
read_sdc $copy_path
set_propagated_clock [all_clocks]

write_timing_model -library_name mlse_top_$corner -cell_name mlse_top $handoff/mlse_top_$corner.lib
puts "handoff: $handoff/mlse_top_$corner.lib"

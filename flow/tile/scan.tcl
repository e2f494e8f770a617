# Tile scan flops

source flow/tile/settings.tcl
read_db $build/3_pdn.odb
source flow/common/platform.tcl
source flow/common/scan.tcl

set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flops swapped for scan flops"

# connect the new flops to the supplies
global_connect

# check for plain flops
set left 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "scan: $left flops have no scan twin" }

write_db $build/4_scan.odb
write_def $build/4_scan.def

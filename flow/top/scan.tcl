# Top scan flops

source [file dirname [info script]]/setup.tcl
read_db $build/3_pdn.odb
source flow/common/scan.tcl

# swap every flop of the top
# The tiles are hardened with their own chains, so only the top's own flops are swapped here.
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

# checkpoint
write_db $build/4_scan.odb
write_def $build/4_scan.def

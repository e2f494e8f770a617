# Synthesis of one level

array set arg $argv
set out $arg(out)
file mkdir $out
set_thread_count $arg(threads)

# read the slow corner, LVT ahead of SLVT
# Only LVT sequential cells are read, so flops and clock gates are LVT whatever the slack. The RVT buffers
# are read for the port drivers that the constraints name, and are barred below.
set libdir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz
               AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
               INVBUF_RVT_SS_nldm_220122.lib.gz} {
    read_liberty $libdir/asap7sc7p5t_$group
}
set lefdir /opt/orfs/flow/platforms/asap7/lef
read_lef $lefdir/asap7_tech_1x_201209.lef $lefdir/asap7sc7p5t_28_L_1x_220121a.lef $lefdir/asap7sc7p5t_28_SL_1x_220121a.lef

# bar cells
# The xp cells crowd pins, as the platform notes. Every flop must have an SDFH or SDFL twin that the scan
# stage swaps in, so DFFHQx4, DFFLQx4 and the set-reset flop are out, and so are latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}

# read the sources
set parameters {}
if {[info exists arg(window)]} {
    lappend parameters -parameter WINDOW=$arg(window)
}
read_rtl -top $arg(top) {*}$parameters {*}$arg(sources)

# keep registers as written
# Keeping every register by name and polarity lets the sign-off RTL check and the equivalence run pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -effort high -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/1_synth.v

# count cells and the Vt mix
set total 0
set slvt 0
set flops 0
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell ref_name]
    if {[string match *_SL $master]} { incr slvt }
    if {[string match {*DFF*} $master]} { incr flops }
}
set area 0.0
foreach cell [get_cells *] { set area [expr {$area + [get_property $cell area]}] }
puts [format "synthesis: %d cells, %d flops, %d SLVT (%.1f%%), area %.1f um2" \
    $total $flops $slvt [expr {100.0 * $slvt / $total}] $area]

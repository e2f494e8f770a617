# ASAP7 libraries for one corner

set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(FLOW_CORNER)]} { set corner $::env(FLOW_CORNER) }
set_thread_count $::env(THREADS)

# read technology and cell views, unless a checkpoint has brought them
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# read timing views
# Flops and clock gates exist in LVT only. The RVT buffers are read for the port drivers that the
# constraints name, and are barred below.
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
    }
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*]
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*]

# bar cells and set wire values
# OpenROAD takes these only once a design is loaded. The floorplan stage neither times nor chooses cells.
if {[ord::get_db_block] ne "NULL"} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* BUF*_SL INV*_SL}
    source $platform/setRC.tcl
}

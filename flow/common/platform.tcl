# ASAP7 libraries for one corner or several

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# choose the corners
# FLOW_CORNERS names the corners of a session that repairs at several (SS FF), FLOW_CORNER the one corner of a
# session that writes a view. Corners are named as the Liberty files end.
set corners SS
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
} elseif {[info exists ::env(FLOW_CORNER)]} {
    set corners $::env(FLOW_CORNER)
}
set corner [lindex $corners 0]

# read technology and cell views, unless a checkpoint has brought them
if {[[ord::get_db] getTech] eq "NULL"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# read timing views
# Flops and clock gates exist in LVT only. The RVT buffers are read for the port drivers that the
# constraints name, and are barred below.
proc corner_libraries {name} {
    global platform
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${name}_nldm_*]
        }
    }
    lappend files [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${name}_nldm_*]
    lappend files [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${name}_nldm_*]
    return $files
}

if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach name $corners {
        foreach file [corner_libraries $name] { read_liberty -corner $name $file }
    }
} else {
    foreach file [corner_libraries $corner] { read_liberty $file }
}

# bar cells and set wire values
# OpenROAD takes these only once a design is loaded. The floorplan stage neither times nor chooses cells.
if {[ord::get_db_block] ne "NULL"} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL* BUF*_SL INV*_SL}
    source $platform/setRC.tcl
}

# Top flow settings

set build $::env(TOP_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set vt_flavours {L SL}
set func_sdc constraints/mlse_top.func.sdc
set shift_sdc constraints/mlse_top.shift.sdc

# grade
# The flow builds for the 1.0 GHz grade, and the 830 MHz grade is signed off on the same layout. The grade file
# sets the period and the figures derived from it, which the functional constraints read.
set grade 1ghz
if {[info exists ::env(FLOW_GRADE)]} { set grade $::env(FLOW_GRADE) }
set grade_sdc constraints/grade_$grade.sdc
source $grade_sdc

# corners of the session, slow first
# Stages up to placement time the slow corner alone. From the clock tree on, hold is repaired at the fast one too.
set corners SS
if {[info exists ::env(TOP_CORNERS)]} { set corners $::env(TOP_CORNERS) }

# timing views of one corner
proc corner_libraries {corner} {
    global platform vt_flavours
    set files {}
    foreach flavour $vt_flavours {
        set vt [string map {L LVT SL SLVT} $flavour]
        foreach group {AO OA SIMPLE INVBUF SEQ} {
            lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
        }
    }
    # The ports' driving cell is the RVT buffer, which the flow itself never places.
    lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*]
    set tile $::env(TILE_VIEWS)/mlse_tile_${corner}.lib
    if {[file exists $tile]} {
        lappend files $tile
    } else {
        puts "setup: no $corner view of mlse_tile, so paths into and out of the tiles are not timed there"
    }
    return $files
}

proc read_timing_libraries {} {
    global corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [corner_libraries $corner] { read_liberty -corner $corner $file }
        }
    } else {
        foreach file [corner_libraries $corners] { read_liberty $file }
    }
}

# both modes
# The shift mode puts scan_clk on the core and ring trees, so the tree builder and hold repair see the paths
# of every chain. Each corner gets a scene of each mode.
proc read_modes {} {
    global func_sdc shift_sdc corners
    read_sdc -mode func $func_sdc
    set_mode shift
    foreach corner $corners {
        if {[llength [get_scenes -modes shift shift_$corner]] == 0} {
            define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
        }
    }
    read_sdc -mode shift $shift_sdc
    set_mode func
}

# wire values
# The platform gives M8 and M9 no resistance, and they carry the bump mesh, so they get the extraction rules'.
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
}

# cells that repair and the tree may not use
# The xp cells crowd pins, scan flops and clock gates come only from the netlist, and RVT stays out of the mix.
proc bar_cells {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDF* ICG* DFF* DHL* DLL*}]
}

# settings of the router in use
# tools/ keeps what only one router understands, and the make include names the file. Options that only one
# router's hold repair takes reach the stages through hold_repair_options.
set hold_repair_options {}
proc router_settings {} {
    if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
}

# routing layers
# The top routes M1 to M7, and over a tile only on M7. M8 and M9 carry the bump mesh.
set signal_layers M2-M7
set clock_layers M4-M7

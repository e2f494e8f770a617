# Top flow settings

set build $::env(TOP_BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set vt_flavours {L SL}

# slow corner timing views
proc read_timing_libraries {} {
    global platform vt_flavours
    set libdir $platform/lib/NLDM
    foreach flavour $vt_flavours {
        set vt [string map {L LVT SL SLVT} $flavour]
        foreach group {AO OA SIMPLE} {
            read_liberty $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
        }
        read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    # The ports' driving cell is the RVT buffer, which the flow itself never places.
    read_liberty $libdir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    if {[info exists ::env(TILE_LIB)] && [file exists $::env(TILE_LIB)]} {
        read_liberty $::env(TILE_LIB)
    } else {
        puts "setup: no timing view of mlse_tile, so paths into and out of the tiles are not timed"
    }
}

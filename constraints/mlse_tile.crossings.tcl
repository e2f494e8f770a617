# mlse_tile registers that end a path between its ring and core trees

# Each name is a register of the tile, relative to the tile, as the shift constraints and flat timing match it.
set tile_crossing_ends {
    u_config.u_ack_sync.stage1*
    u_config.u_status_sync.stage1*
    u_config.u_core_sync.stage1*
    u_config.h0*
    u_config.h1*
    u_config.h2*
    u_config.noise_scale*
    u_config.offset*
    u_config.nl*
}

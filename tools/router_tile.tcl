# Router settings of the tile

# laypnr's hold repair pads endpoints that already meet its margin, one delay cell at a time. At 1.0 GHz that put
# 1,093 delay cells into the tile, 577 of them in global routing where five endpoints missed (run tile_009), and
# took the cells above 58% of the core. -hold_missed_only mends the endpoints that miss alone.
set ::hold_repair_options {-hold_missed_only}

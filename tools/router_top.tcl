# Router settings of the top

# The router's repair buffers every net into or over a hardened block against crosstalk, which no limit of the
# specification asks for. At the top that took some 13,000 buffers in global routing, so the cure is off.
set_signoff_parts -noise_cures 0

# laypnr's hold repair pads endpoints that already meet its margin, one delay cell at a time: some 5,000 of the
# top's 9,600 delay cells did nothing else (run top_011). -hold_missed_only mends the endpoints that miss alone.
set ::hold_repair_options {-hold_missed_only}

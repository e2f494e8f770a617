# Router settings of the top

# The router's repair buffers every net into or over a hardened block against crosstalk, which no limit of the
# specification asks for. At the top that took some 13,000 buffers in global routing, so the cure is off.
set_signoff_parts -noise_cures 0

# 830 MHz grade

# core clock period
set core_period 1205

# equalizer and FEC budgets
set equalizer_delay 480
set fec_delay 600

# tile ports
# The top owns 60% of the period on each side of every tile pin.
set tile_port_delay 723

# crossing and reset-pin bounds, one core period
set core_crossing_bound 1205

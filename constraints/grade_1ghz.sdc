# 1.0 GHz grade

# core clock period
set core_period 1000

# equalizer and FEC budgets
# Each neighbour keeps its share of the period at 830 MHz (480 and 600 of 1,205 ps), rounded up.
set equalizer_delay 400
set fec_delay 500

# tile ports
# The top owns 60% of the period on each side of every tile pin.
set tile_port_delay 600

# crossing and reset-pin bounds, one core period
set core_crossing_bound 1000

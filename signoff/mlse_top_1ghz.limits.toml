# Anapaest-MLSE top level, 1.0 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 26000                      # ceiling: twice the top's own estimate of 13,000 cells

[limits]
ir_drop_pct = 1.7                  # the top's share of 2.4% at full load (3% at 1.25 times full load); the tile has 0.7%, because its measured drop is under 0.45% at 830 MHz

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.40]                 # the equalizer keeps its share of the period (480 of 1,205 ps)
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.50]                # the FEC keeps its share of the period (600 of 1,205 ps)
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 4.0

[[timing.port]]
name = ["*"]                       # every other port, in every mode
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 127.5

[[goal]]
figure = "latency_margin_cycles"
value = "bench_window_symbols + 14 - bench_latency_cycles"
min = 0

[[goal]]
figure = "die_area_um2"
max = 230005                       # outline at RTL freeze: a 678.24 by 339.12 um box, from tiles at 58% utilization, 12 um channels and the bands

# Anapaest-MLSE tile, 1.0 GHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the tile's estimate of 25,000 cells

[limits]
ir_drop_pct = 0.7                  # the tile's share of 2.4% at full load (3% at 1.25 times full load); the top has 1.7%, because its drop grows with the clock and its M8 and M9 straps are at their widest

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "die_area_um2"
max = 14666                        # outline at RTL freeze: 99.846 by 146.88 um, from 58% utilization of the final cells

include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design = "design.json"

[vars]
tile = "build/mlse_tile"

[files]
synth = "build/mlse_top/1_synth.v"
def = "build/mlse_top/6_final.def"
gds = "build/mlse_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.shift.sdc"]

[[macro]]
name = "mlse_tile"
lef = "$tile/views/mlse_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/views/mlse_tile_SS.lib", typical = "$tile/views/mlse_tile_TT.lib", fast = "$tile/views/mlse_tile_FF.lib" }

# scan shift budgets: the tester shifts at 100 MHz like the ring host, so the scan pins get the ring's 4.5 ns
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

# scan pins in functional mode: unused there, and held to the ring host's budget so that their paths stay bounded
[[timing.port]]
name = ["scan_in*", "scan_clk"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.5]

# functional pins in shift mode: held or ignored by the tester, with the scan pins' budget
[[timing.port]]
name = ["eq_*", "ring_in_*", "core_clk", "ring_clk"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["fec_*", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in u_reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets while the chains shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after the floorplan"

[power]
mode = "func"

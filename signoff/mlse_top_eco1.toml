# Release 1.2: the phase-slip counter, as an ECO on release 1.1's routed top
include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.bumps.toml"]
design = "designs/mlse_top_eco1.json"

[vars]
tile = "build/mlse_tile"
eco = "build/eco1/mlse_top"

# The netlist that equivalence compares with is the patched RTL's synthesis.
[files]
synth = "$eco/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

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
# The tile does not change in release 1.2, so release 1.1's sign-off run of it stands for this level.
report = "build/signoff/mlse_tile/report.json"

# scan shift budgets: the tester shifts at 100 MHz like the ring host, so the scan pins get the ring's 4.5 ns
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

# scan pins in functional mode: unused there, each with the budget of the clock whose tree its chain shifts on
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in[9]", "scan_in[10]", "scan_clk"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out[9]", "scan_out[10]"]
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
scheme = "synchroniser"
from = ["u_config.commit_toggle", "u_reset.ring_stage2_n"]
modes = ["func"]
reason = "ring side to core side: the commit toggle into u_config.u_core_sync, and the released ring reset into u_config.u_core_sync and u_reset.u_ring_core_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_ack", "u_config.top_loaded", "u_reset.core_stage2_n", "u_rate.half_rate_now", "u_rate.ready", "u_tile*.cfg_loaded"]
modes = ["func"]
reason = "core side to ring side: the acknowledge toggle into u_config.u_ack_sync, and the status bits (loaded flags, core reset, rate in effect, ready) into u_config.u_status_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_slip_counter.gray"]
modes = ["func"]
reason = "the slip count's Gray code, one bit a slip, into u_config.u_slip_sync on every bit; a read returns 0 while core_in_reset is 1, because a core reset can clear several bits at once"

[[crossing]]
scheme = "qualified"
from = ["u_config.shadow_rate"]
to = ["u_config.rate_half"]
modes = ["func"]
reason = "the rate in effect copies the shadow only in the cycle after the synchronized commit toggle changes, and the shadow is held while the commit is pending"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "with scan_en held low every scan flop in the tiles takes its functional input, so nothing on scan_in is captured; the functional constraints cut these pins, and they are timed in the shift mode"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after the floorplan"

[power]
mode = "func"
# Power and drop are judged over the workload run's steady full load, every tile deciding at full rate, which the
# bench marks with these two figures.
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

# coverage exclusions, each for code that no input reaches
[[coverage.exclude]]
module = "mlse_trellis"
text = ["sum[8] ? 8'd255 : sum[7:0]"]
reason = "the lead-in chain error sum saturates at 255 only past 256, but at WINDOW 24 it adds at most four errors of 63 (252)"

# start: release 1.1's final top
[frozen]
start = "build/mlse_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_26816_", "_27037_", "_27039_", "_27040_", "_27041_", "_27044_", "_27046_", "_27048_", "_27051_", "_27052_",
    "_27054_", "_27056_", "_27058_", "_27059_", "_27060_", "_27061_", "_27062_", "_27064_", "_27065_", "_27066_",
    "_27068_", "_27070_", "_27071_", "_27075_", "_27081_", "_27082_", "_27083_", "_27084_", "_27085_", "hold11904",
    "hold11905", "hold12449", "hold12459", "hold12746", "hold14004", "hold14062", "hold14144", "hold14337",
    "hold8969", "hold8970", "rebuffer8634"
]
reason = "the ring node's read-data gates, their hold buffers and a repeater, which the new read path replaces (build/eco1/mlse_top/eco_changes.txt lists them); fill, which gives way where the new cells land, is not counted by the check; the clock tree and netlist are not kept, because the new flops join the core and ring trees and the read path changes"

# goals from the patch's estimate: 229 cells of new logic and up to about 150 repeaters and hold buffers, no start
# cell moved, at most 50 cells of the replaced read path removed, and the new cells' nets with the start nets that
# gain a pin. The first estimate, 218 cells and 40 removed, came from a patch that reused ten nets of the database
# wrongly, and its layout failed equivalence.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 800

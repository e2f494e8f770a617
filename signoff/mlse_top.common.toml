# Anapaest-MLSE top level: sign-off settings of both grades
# Each grade's configuration includes this file and names its grade, whose constraints file the functional mode
# reads first, and the tile's sign-off run of that grade.

[files]
synth = "build/mlse_top/1_synth.v"
def = "build/mlse_top/6_final.def"
gds = "build/mlse_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.shift.sdc"]

[[macro]]
name = "mlse_tile"
lef = "$tile/views/mlse_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/views/mlse_tile_SS.lib", typical = "$tile/views/mlse_tile_TT.lib", fast = "$tile/views/mlse_tile_FF.lib" }
# The tile's sign-off run of the same grade is this level's levels input.
report = "build/signoff/$tile_run/report.json"

# scan shift budgets: the tester shifts at 100 MHz like the ring host, so the scan pins get the ring's 4.5 ns
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

# scan pins in functional mode on the ring tree: unused there, with the ring's budget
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
from = ["u_slip_counter.gray"]
modes = ["func"]
reason = "the slip count's Gray code, one bit a slip, into u_config.u_slip_sync on every bit; a read returns 0 while core_in_reset is 1, because a core reset can clear several bits at once"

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

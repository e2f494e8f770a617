# Anapaest-MLSE tile: sign-off settings of both grades
# Each grade's configuration includes this file and names its grade, whose constraints file the functional mode
# reads first.

[files]
synth = "build/mlse_tile/1_synth.v"
def = "build/mlse_tile/6_final.def"
gds = "build/mlse_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/mlse_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.shift.sdc"]

# ring ports: the tile keeps 40% of the ring period
[[timing.port]]
name = ["ring_in_*", "ring_rst_n", "scan_in[1]"]
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*", "scan_out[1]"]
modes = ["func"]
output_ns = [0.0, 6.0]
load_ff = 4.0

# shift: the tile keeps 40% of the scan period on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks and scan_en
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan stage swaps every flop for its scan twin and stitches the chains after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_toggle"]
reason = "the commit toggle leaves the ring side as a level and reaches the core side through the two-flop synchronizer u_core_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.commit_ack"]
reason = "the acknowledge toggle leaves the core side as a level and reaches the ring side through the two-flop synchronizer u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_loaded"]
reason = "the loaded status bit is a level that the ring side reads through the two-flop synchronizer u_status_sync"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n_pin"]
modes = ["func"]
reason = "the ring reset, registered at its pin, reaches the core side through u_core_sync, which ignores the commit toggle while it is asserted"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n_pin"]
modes = ["func"]
reason = "the core reset, registered at its pin, reaches the ring side through u_status_sync, and the ring side refuses commits while it is asserted"

[[crossing]]
scheme = "qualified"
from = ["u_config.shadow_*", "u_config.g_shadow_nl*"]
reason = "the active registers copy the shadows only after the commit toggle has passed the core-side synchronizer"

# The tile's own testbench reaches faults inside one tile that the top's words do not, such as unrestricted
# register values, windows chosen for single lead-in and tail faults, and a core reset that loads nothing.
# It reads tests/cases/tile/ from the project's root.
[[extra_bench]]
top = "mlse_tile_tb"
files = ["tb/models/ICGx1_ASAP7_75t_L.v", "tests/tile_bench/mlse_tile_tb.sv"]
plusargs = ["+test=datapath", "+test=resets", "+test=traffic"]

[power]
mode = "func"
# Power and drop are judged over the workload run's steady full load, every tile deciding at full rate, which the
# bench marks with these two figures.
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

# Anapaest-MLSE top level, 1.0 GHz grade: sign-off configuration
include = ["signoff/mlse_top_1ghz.limits.toml", "signoff/mlse_top.bumps.toml", "signoff/mlse_top.common.toml"]
design = "designs/mlse_top_1ghz.json"

[vars]
grade = "1ghz"
tile = "build/mlse_tile"
tile_run = "mlse_tile_1ghz"

# scan pins in functional mode on the core tree: unused there, with the equalizer's and the FEC's budgets
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 0.50]

# full load at TT: at most 1.25 times release 1.2's 255.1 mW, the power on which the top's 1.7% drop share rests
[[goal]]
figure = "power_mw"
max = 318.9

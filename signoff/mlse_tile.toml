# Anapaest-MLSE tile, 830 MHz grade: sign-off configuration
include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile.common.toml"]
design = "designs/mlse_tile.json"

[vars]
grade = "830mhz"

# core ports: the top owns 60% of the period on both sides of every tile pin
[[timing.port]]
name = ["win_*", "core_rst_n", "scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 0.723]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["dec_*", "cfg_loaded", "scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 0.723]
load_ff = 4.0

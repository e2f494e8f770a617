# Anapaest-MLSE tile, 1.0 GHz grade: sign-off configuration
include = ["signoff/mlse_tile_1ghz.limits.toml", "signoff/mlse_tile.common.toml"]
design = "designs/mlse_tile_1ghz.json"

[vars]
grade = "1ghz"

# core ports: the top owns 60% of the period on both sides of every tile pin
[[timing.port]]
name = ["win_*", "core_rst_n", "scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["dec_*", "cfg_loaded", "scan_out[0]"]
modes = ["func"]
output_ns = [0.0, 0.6]
load_ff = 4.0

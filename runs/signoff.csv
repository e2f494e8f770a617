name,figure,value
mlse_tile,bench_full_load_cycles,1064
mlse_tile,bench_full_load_from_ns,1603.25
mlse_tile,bench_full_load_to_ns,2885.37
mlse_tile,bench_latency_cycles,37
mlse_tile,bench_symbols_per_cycle,128
mlse_tile,bench_window_symbols,24
mlse_tile,cell_area_um2,8143.44
mlse_tile,core_area_um2,14137.1
mlse_tile,die_area_um2,14665.4
mlse_tile,excepted_endpoints,507
mlse_tile,exceptions,9
mlse_tile,hold_slack_ns,0.003405
mlse_tile,max_delays_ns,1.205
mlse_tile,period_ns,1.205
mlse_tile,power_mw,27.3141
mlse_tile,setup_slack_ns,0.169
mlse_tile,synth_cells,48616
mlse_tile,timed_endpoints,35140
mlse_tile,wire_length_um,324830
mlse_tile_1ghz,bench_full_load_cycles,1064
mlse_tile_1ghz,bench_full_load_from_ns,1575.5
mlse_tile_1ghz,bench_full_load_to_ns,2639.5
mlse_tile_1ghz,bench_latency_cycles,37
mlse_tile_1ghz,bench_symbols_per_cycle,128
mlse_tile_1ghz,bench_window_symbols,24
mlse_tile_1ghz,cell_area_um2,8143.44
mlse_tile_1ghz,core_area_um2,14137.1
mlse_tile_1ghz,die_area_um2,14665.4
mlse_tile_1ghz,excepted_endpoints,507
mlse_tile_1ghz,exceptions,9
mlse_tile_1ghz,hold_slack_ns,0.003405
mlse_tile_1ghz,max_delays_ns,1
mlse_tile_1ghz,period_ns,1
mlse_tile_1ghz,power_mw,32.8954
mlse_tile_1ghz,setup_slack_ns,0.033125
mlse_tile_1ghz,synth_cells,48616
mlse_tile_1ghz,timed_endpoints,35140
mlse_tile_1ghz,wire_length_um,324830
mlse_top,bench_full_load_cycles,1064
mlse_top,bench_full_load_from_ns,1603.25
mlse_top,bench_full_load_to_ns,2885.37
mlse_top,bench_latency_cycles,37
mlse_top,bench_symbols_per_cycle,128
mlse_top,bench_window_symbols,24
mlse_top,cell_area_um2,5769.99
mlse_top,core_area_um2,228907
mlse_top,die_area_um2,230005
mlse_top,excepted_endpoints,96
mlse_top,exceptions,16
mlse_top,hold_slack_ns,0.008321
mlse_top,latency_margin_cycles,1
mlse_top,max_delays_ns,11.205
mlse_top,period_ns,1.205
mlse_top,power_mw,251.475
mlse_top,setup_slack_ns,0.153496
mlse_top,synth_cells,23984
mlse_top,timed_endpoints,35860
mlse_top,wire_length_um,862946
mlse_top_1ghz,bench_full_load_cycles,1064
mlse_top_1ghz,bench_full_load_from_ns,1575.5
mlse_top_1ghz,bench_full_load_to_ns,2639.5
mlse_top_1ghz,bench_latency_cycles,37
mlse_top_1ghz,bench_symbols_per_cycle,128
mlse_top_1ghz,bench_window_symbols,24
mlse_top_1ghz,cell_area_um2,5769.99
mlse_top_1ghz,core_area_um2,228907
mlse_top_1ghz,die_area_um2,230005
mlse_top_1ghz,excepted_endpoints,96
mlse_top_1ghz,exceptions,16
mlse_top_1ghz,hold_slack_ns,0.008321
mlse_top_1ghz,latency_margin_cycles,1
mlse_top_1ghz,max_delays_ns,11
mlse_top_1ghz,period_ns,1
mlse_top_1ghz,power_mw,302.847
mlse_top_1ghz,setup_slack_ns,0.028496
mlse_top_1ghz,synth_cells,23984
mlse_top_1ghz,timed_endpoints,35860
mlse_top_1ghz,wire_length_um,862946
mlse_top_eco1,bench_full_load_cycles,1064
mlse_top_eco1,bench_full_load_from_ns,1603.25
mlse_top_eco1,bench_full_load_to_ns,2885.37
mlse_top_eco1,bench_latency_cycles,37
mlse_top_eco1,bench_symbols_per_cycle,128
mlse_top_eco1,bench_window_symbols,24
mlse_top_eco1,cell_area_um2,5770.25
mlse_top_eco1,core_area_um2,228907
mlse_top_eco1,die_area_um2,230005
mlse_top_eco1,excepted_endpoints,96
mlse_top_eco1,exceptions,16
mlse_top_eco1,hold_slack_ns,0.008453
mlse_top_eco1,latency_margin_cycles,1
mlse_top_eco1,max_delays_ns,11.205
mlse_top_eco1,period_ns,1.205
mlse_top_eco1,power_mw,254.781
mlse_top_eco1,setup_slack_ns,0.197297
mlse_top_eco1,synth_cells,23811
mlse_top_eco1,timed_endpoints,35906
mlse_top_eco1,wire_length_um,873616

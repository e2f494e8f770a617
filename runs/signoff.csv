name,figure,value
mlse_tile,bench_full_load_cycles,1064
mlse_tile,bench_full_load_from_ns,1603.25
mlse_tile,bench_full_load_to_ns,2885.37
mlse_tile,bench_latency_cycles,37
mlse_tile,bench_symbols_per_cycle,128
mlse_tile,bench_window_symbols,24
mlse_tile,cell_area_um2,8135.01
mlse_tile,core_area_um2,14137.1
mlse_tile,die_area_um2,14665.4
mlse_tile,excepted_endpoints,507
mlse_tile,exceptions,9
mlse_tile,hold_slack_ns,0.007534
mlse_tile,max_delays_ns,1.205
mlse_tile,period_ns,1.205
mlse_tile,power_mw,27.641
mlse_tile,setup_slack_ns,0.12886
mlse_tile,synth_cells,47481
mlse_tile,timed_endpoints,35140
mlse_tile,wire_length_um,343021
mlse_top,bench_full_load_cycles,1064
mlse_top,bench_full_load_from_ns,1603.25
mlse_top,bench_full_load_to_ns,2885.37
mlse_top,bench_latency_cycles,37
mlse_top,bench_symbols_per_cycle,128
mlse_top,bench_window_symbols,24
mlse_top,cell_area_um2,5727.43
mlse_top,core_area_um2,228907
mlse_top,die_area_um2,230005
mlse_top,excepted_endpoints,64
mlse_top,exceptions,16
mlse_top,hold_slack_ns,0.010043
mlse_top,latency_margin_cycles,1
mlse_top,max_delays_ns,11.205
mlse_top,period_ns,1.205
mlse_top,power_mw,254.753
mlse_top,setup_slack_ns,0.197933
mlse_top,synth_cells,23631
mlse_top,timed_endpoints,35648
mlse_top,wire_length_um,864094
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

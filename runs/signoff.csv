name,figure,value
mlse_top,bench_latency_cycles,37
mlse_top,bench_symbols_per_cycle,128
mlse_top,bench_window_symbols,24
mlse_top,cell_area_um2,5790.53
mlse_top,core_area_um2,228907
mlse_top,die_area_um2,230005
mlse_top,excepted_endpoints,64
mlse_top,exceptions,16
mlse_top,hold_slack_ns,0.006832
mlse_top,latency_margin_cycles,1
mlse_top,max_delays_ns,11.205
mlse_top,period_ns,1.205
mlse_top,power_mw,61.3968
mlse_top,setup_slack_ns,0.148318
mlse_top,synth_cells,23631
mlse_top,timed_endpoints,35628
mlse_top,wire_length_um,867030

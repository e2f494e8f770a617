name,figure,value
mlse_tile,bench_latency_cycles,37
mlse_tile,bench_symbols_per_cycle,128
mlse_tile,bench_window_symbols,24
mlse_tile,cell_area_um2,8057.55
mlse_tile,core_area_um2,14137.1
mlse_tile,die_area_um2,14665.4
mlse_tile,excepted_endpoints,338
mlse_tile,exceptions,8
mlse_tile,hold_slack_ns,0.007808
mlse_tile,max_delays_ns,1.205
mlse_tile,period_ns,1.205
mlse_tile,power_mw,6.59362
mlse_tile,setup_slack_ns,0.133428
mlse_tile,synth_cells,48323
mlse_tile,timed_endpoints,34318
mlse_tile,wire_length_um,295176
mlse_top,bench_latency_cycles,37
mlse_top,bench_symbols_per_cycle,128
mlse_top,bench_window_symbols,24
mlse_top,cell_area_um2,5912.19
mlse_top,core_area_um2,228907
mlse_top,die_area_um2,230005
mlse_top,excepted_endpoints,64
mlse_top,exceptions,16
mlse_top,hold_slack_ns,0.001602
mlse_top,latency_margin_cycles,1
mlse_top,max_delays_ns,11.205
mlse_top,period_ns,1.205
mlse_top,power_mw,61.5393
mlse_top,setup_slack_ns,0.123269
mlse_top,synth_cells,23631
mlse_top,timed_endpoints,35618
mlse_top,wire_length_um,872568

name,figure,value
fsync,bench_latency_cycles,2064
fsync,bench_latency_spread_cycles,0
fsync,bench_symbols_per_cycle,2
fsync,cell_area_um2,14845
fsync,core_area_um2,40422.8
fsync,die_area_um2,41777.6
fsync,excepted_endpoints,648
fsync,exceptions,9
fsync,hold_slack_ns,0.001369
fsync,max_delays_ns,13.5
fsync,period_ns,1
fsync,power_mw,126.3
fsync,setup_slack_ns,0.01098
fsync,synth_cells,91896
fsync,timed_endpoints,74042
fsync,wire_length_um,439895

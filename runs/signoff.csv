name,figure,value
fsync,bench_latency_cycles,2064
fsync,bench_latency_spread_cycles,0
fsync,bench_symbols_per_cycle,2
fsync,cell_area_um2,15298.4
fsync,core_area_um2,40422.8
fsync,die_area_um2,42578.3
fsync,excepted_endpoints,656
fsync,exceptions,9
fsync,hold_slack_ns,0.00603
fsync,max_delays_ns,13.5
fsync,period_ns,1
fsync,power_mw,127.214
fsync,setup_slack_ns,0.016887
fsync,synth_cells,94235
fsync,timed_endpoints,75996
fsync,wire_length_um,478101

name,figure,value
fsync,bench_latency_cycles,2064
fsync,bench_latency_spread_cycles,0
fsync,bench_symbols_per_cycle,2
fsync,cell_area_um2,13671.6
fsync,core_area_um2,38323.2
fsync,die_area_um2,39642.7
fsync,excepted_endpoints,644
fsync,exceptions,9
fsync,hold_slack_ns,-0.002385
fsync,max_delays_ns,13.5
fsync,period_ns,1
fsync,power_mw,126.139
fsync,setup_slack_ns,0.027007
fsync,synth_cells,84940
fsync,timed_endpoints,66494
fsync,wire_length_um,417516

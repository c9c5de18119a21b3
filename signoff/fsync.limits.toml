# fsync: the specification's limits

kind = "block"
kit = "asap7"

# about 50,000 cells planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW for every SRAM macro, all active
[power]
macro_mw.fakeram7_256x32 = 2.0

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# symbols from timing recovery, west edge
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

# symbols to the demapper, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# control network streams, south edge
[[timing.port]]
name = ["cmd_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

# tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput of the workload run, in symbols per clock
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

# symbol latency from input port to output port, in clocks, over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 2072

# the same latency for every symbol and frame
[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# outline fixed at RTL freeze: core 246.240 x 164.160 um from the 48%
# sizing, in a 3:2 die with the present 2.16 um margin at most
[[goal]]
figure = "die_area_um2"
max = 42579

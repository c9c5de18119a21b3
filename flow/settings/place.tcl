# Placement settings

# Target density just above the cells' share of the free area (40% in run -6),
# so the logic spreads over the whole core: at 0.62 run -6 left a fifth of the
# core empty and packed the rest, and detailed routing took 90 minutes.
set place_density 0.55
set place_slew_margin 20
set place_cap_margin 20
# Setup margin in ps: the slack lost from placement, with ideal clocks, to
# the first timing on the clock tree. The tree cost 14 ps in run cts-2, 14.5
# ps in run -10 and 40.8 ps on run -11's first tree, where the worst path ran
# between two correlator gates hung on different tree levels: 37 ps of skew
# between the gated branches and the derate on about 270 ps of clock path
# that launch and capture do not share. The placement's timing has no clock
# latency to derate, so the margin carries it.
set place_setup_margin 45
# Expected clock latency below a clock gate in ps, a + b ln(fanout), for the
# gating checks before the tree (flow/scripts/gate_latency.tcl)
set place_gate_latency {52.7 13.26}

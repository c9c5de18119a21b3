# Placement settings

# Target density just above the cells' share of the free area (40% in run -6),
# so the logic spreads over the whole core: at 0.62 run -6 left a fifth of the
# core empty and packed the rest, and detailed routing took 90 minutes.
set place_density 0.55
set place_slew_margin 20
set place_cap_margin 20
# Setup margin in ps: the clock tree cost 14 ps of slack in run cts-2
set place_setup_margin 20

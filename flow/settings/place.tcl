# Placement settings

set place_density 0.62
set place_slew_margin 20
set place_cap_margin 20
# Setup margin in ps: the clock tree cost 14 ps of slack in run cts-2
set place_setup_margin 20

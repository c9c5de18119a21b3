# Clock tree settings

set cts_wire_layer M5
set cts_hold_margin 5
# Setup margin in ps: global-route parasitics cost 44 ps in run groute-2,
# of which the route stage repairs the rest
set cts_setup_margin 30

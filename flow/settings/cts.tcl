# Clock tree settings

set cts_wire_layer M5
set cts_hold_margin 5
set cts_setup_margin 0

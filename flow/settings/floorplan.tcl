# Floorplan settings

set floorplan_utilization 0.48
# Core width and height in um, fixed at RTL freeze (commit a7528be) from the
# 48% sizing of the SPANS = 1 netlist
set floorplan_fixed_core {239.760 159.840}
set floorplan_aspect 1.5
set floorplan_min_channel 6.0
set floorplan_tap_distance 25
set floorplan_row_halo 1.0

# Floorplan settings

set floorplan_utilization 0.48
# Core width and height in um, fixed at RTL freeze (commit d069bd3) from the
# 48% sizing of the SPANS = 1 netlist
set floorplan_fixed_core {246.240 164.160}
set floorplan_aspect 1.5
set floorplan_min_channel 6.0
set floorplan_tap_distance 25
set floorplan_row_halo 1.0

# Floorplan settings

set floorplan_utilization 0.48
# core width and height in um once the outline is frozen, else empty
set floorplan_fixed_core {}
set floorplan_aspect 1.5
set floorplan_min_channel 6.0
set floorplan_tap_distance 25
set floorplan_row_halo 1.0

# Routing settings

set route_min_layer M2
set route_max_layer M7

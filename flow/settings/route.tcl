# Routing settings

set route_end_iterations 64

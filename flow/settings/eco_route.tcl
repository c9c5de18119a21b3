# ECO round with new cells

# Slew and capacitance margin of its repair on extracted parasitics, in percent
set eco_route_slew_margin 10

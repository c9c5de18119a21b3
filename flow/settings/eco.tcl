# ECO settings

# Margins of the repair on extracted parasitics, in ps. The setup margin
# leaves room for the difference between the flow's extraction and the
# sign-off extraction.
set eco_setup_margin 10
set eco_hold_margin 5

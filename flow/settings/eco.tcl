# ECO settings

# Margins of the repair on extracted parasitics, in ps. The setup margin
# leaves room for the difference between the flow's extraction and the
# sign-off extraction.
set eco_setup_margin 10
set eco_hold_margin 5
# Setup slack beyond the margin that a cell needs before it is made slower
set eco_hold_setup_room 20
# Rounds of threshold swaps, each on the worst path of the moment
set eco_setup_rounds 300
set eco_hold_rounds 300

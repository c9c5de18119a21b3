# Routing settings

set route_end_iterations 64
# Setup margin of the repair on global-route parasitics, in ps: the slack
# lost from this repair's result to the first extracted timing. Run -7 lost
# 15.6 ps there (run -6 lost 62.2 ps, most of it on the core reset that the
# registered reset copies removed), so the margin is 20 ps.
set route_setup_margin 20
# Slew and capacitance margins of the repair on global-route parasitics, in
# percent of the limit. In final-8 one placement buffer's 27 loads read up
# to 355 ps after extraction against the 320 ps limit, about 11% over what
# this repair had left.
set route_slew_margin 20
set route_cap_margin 20
# Hold margin of the repair on global-route parasitics, in ps. Run final-4
# repaired with 5 ps and missed by 2.4 ps at FF after extraction. At 15 ps,
# 7,506 endpoints (most of them scan inputs) needed repair, and the repair
# made no step in 30 minutes.
set route_hold_margin 10
# Extra hold margin at the macros' data inputs, in ps, on top of the route
# hold margin, and the specification's hold uncertainty that it adds to
set route_macro_hold_margin 10
set clock_hold_uncertainty 8
# Written setup margin of the final stage, in ps: the slack that the
# sign-off extraction may take from the flow's own extracted timing. The
# final stage repairs nothing; the ECO stage works against it.
set final_setup_margin 20
# Fill after routing: plain fillers of every threshold flavour, since the
# placer fills each gap with its neighbours' flavour (DPL-0050 with only the
# LVT ones). No decap is added after routing, where its metal could break
# spacing to the routed wires.
set route_fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

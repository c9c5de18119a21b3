# Routing settings

set route_end_iterations 64
# Setup margin of the repair on global-route parasitics, in ps: the slack
# lost from this repair's result to the first extracted timing. Run -7 lost
# 15.6 ps there (run -6 lost 62.2 ps, most of it on the core reset that the
# registered reset copies removed), so the margin is 20 ps.
set route_setup_margin 20
# Capacitance factors of data nets by pin count in the global-route
# parasitics (flow/scripts/route_parasitics.tcl), as low:high:factor, 0 for
# no upper end. They are run -10's extracted capacitance over its estimate,
# summed over each class of data nets (runs/rc_fit.rst): 21,573.6 over
# 20,445.9 fF at three to five pins, 16,802.9 over 15,457.8 fF at six to 15
# and 12,560.2 over 10,529.7 fF at 16 or more. Clock nets (-0.25%) and
# two-pin nets (+8.6%, but fewer loads on each path) stay as estimated, which
# keeps every layer of run -10 inside the 5% bar (M2 +3.8%, M6 -1.6%).
set route_cap_classes {3:5:1.055 6:15:1.087 16:0:1.193}
# Width of the M7 keep-out on each side of every M7 supply strap, in um
# (flow/scripts/route.tcl). With M7 at 0.064 um pitch it removes the two
# tracks nearest each strap edge; the third lies 0.184 um or more away.
set route_m7_keepout 0.16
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

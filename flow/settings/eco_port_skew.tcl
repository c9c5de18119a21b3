# Port register clock skew target of the ECO stage at the slow corner, in ps.
# It replaces the 30 ps of eco.tcl, whose file the tree stage reads as well
# (for eco_port_registers), so that the target changes without building the
# tree again. Sign-off read one scan chain end of run -10 50.4 ps early where
# the flow's extraction had it 35.5 ps early, and out_frame_q[0] of final-13
# 52.9 ps early where the flow's extraction had it 26.9 ps early (the
# sign-off mean lay 6.8 ps later), so the target keeps 30 ps of the
# specification's 50 ps for that difference.
set eco_port_skew_target 20

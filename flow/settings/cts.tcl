# Clock tree settings

set cts_wire_layer M5
set cts_hold_margin 5
# Setup margin in ps: global-route parasitics cost 44 ps in run groute-2,
# of which the route stage repairs the rest
set cts_setup_margin 30
# Clock slew target in ps at the slow corner. The specification allows 60 ps
# at TT; run final-4 had 84.7 ps there on 22 leaf pins with no target of its own,
# and extraction adds to the estimate.
set clock_max_slew 50
# Leaf clusters: sinks on each leaf buffer and the leaf buffer. The cluster
# diameter follows from the register density of the placement in cts.tcl.
# The stock clustering of run -6 let leaf nets span up to 69 um where
# registers are sparse, and those leaves broke the clock slew limit.
set cts_leaf_sinks 12
set cts_leaf_buffer BUFx8_ASAP7_75t_L
# Clock slew target at TT in ps, checked on the flow's extraction. The
# specification allows 60 ps.
set clock_slew_target_tt 50
# One trunk for gates and registers (cts_trunk.tcl). A gate takes the tree
# net within the local radius whose latency suits it best, at the distance
# weight in ps per um, and tree nets stay under the fanout. Up to four gates
# within 15 um share a BUFx4 tap, which kept every gate clock pin under 45 ps
# at the slow corner in the trials on run -8's placement (runs/route.rst),
# where eight on a tap reached 73 ps. A tap whose gated branches end more than
# the late limit after the register leaves moves up the trunk (cts_trunk.tcl).
set trunk_local_radius 30
set trunk_distance_weight 0.3
set trunk_max_fanout 8
set trunk_tap_buffer BUFx4_ASAP7_75t_L
set trunk_tap_delay 30
set trunk_tap_size 4
set trunk_tap_radius 15
# Late limit in ps: the correlator's power sums ended 18 ps late on average on
# run -15's tree, under the 20 ps of earlier runs, while their latest
# registers launched the worst path at the tree's start.
set trunk_tap_late_limit 10
# A tap whose gated branches end more than the early limit (ps) before the
# register leaves gets another tap buffer in front, for up to this many rounds.
set trunk_tap_early_limit 20
set trunk_tap_delay_rounds 3
# Scan chain ends on the built tree (flow/scripts/chain_ends.tcl): an end
# further than the skew (ps, slow corner) from the mean of its clock's port
# registers gives its place to the ungated flop within the radius (um) whose
# clock arrives nearest to the mean, or within two or four times the radius
# where none nearer lies within the skew. The tree stage's own port skew check
# allows 30 ps, and ungated leaves of run -11's tree lay from -29 to +42.5 ps.
set cts_chain_end_skew 10
set cts_chain_end_radius 20
# Port register clock skew target of the tree stage at the slow corner, in
# ps (port_registers.tcl). The tree stage's own port skew check allows 30 ps;
# the chain ends alone left in_i0_q[4] 32.1 ps early on run -15's tree, and
# this target on the same placement gave 26.0 ps (runs/functional.rst).
set cts_port_skew_target 20
# A late tap with at least this many registers below it may climb more than
# one level up the trunk; smaller ones move one level at most
set trunk_tap_climb_registers 100

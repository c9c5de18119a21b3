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
# Port register clock skew target at the slow corner, in ps, against the
# specification's 50 ps. Sign-off read one scan chain end of run -10 50.4 ps
# early where the flow's extraction had it 35.5 ps early, so the target
# keeps 20 ps for that difference. The port registers of each clock are
# those on paths from its inputs and to its outputs, scan chain ends included.
set eco_port_skew_target 30
set eco_port_registers {
  clk {in_* scan_in*} {out_* scan_out*}
  ctrl_clk {cmd_valid cmd_data* cmd_last rsp_ready scan_in*} {cmd_ready rsp_valid rsp_data* rsp_last scan_out*}
}

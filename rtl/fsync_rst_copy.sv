// Registered copy of the synchronized core reset, one for each unit.
//
// The copy is a library flop instance so that synthesis keeps one register
// for each unit instead of merging the equal copies into one; the placer then
// puts each copy among its own unit's registers. The flop takes the
// active-low synchronizer output and its QN gives the unit's active-high
// reset, so every unit leaves reset on the clock after the synchronizer
// releases.
module fsync_rst_copy (
  input  logic clk,
  input  logic rst_n_sync,
  output logic rst
);

  DFFHQNx1_ASAP7_75t_R u_copy (
    .CLK (clk),
    .D   (rst_n_sync),
    .QN  (rst)
  );

endmodule

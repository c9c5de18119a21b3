// Reset synchronizer, asserted asynchronously and released on the second edge
module fsync_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic sync_stage1_qn;

  // The first flop presets (QN high) while rst_n is low and the second clears
  // (QN low), so the chain needs no inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_sync_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (sync_stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_sync_stage2 (
    .CLK    (clk),
    .D      (sync_stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (rst_n_sync)
  );

endmodule

// Clock gate, held open while its domain is in reset
module fsync_icg (
  input  logic clk,
  input  logic enable,
  input  logic in_reset,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | in_reset),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule

// Scan shift through the gate-level netlist: random bits into every chain
`timescale 1ns/1ps

module scan_shift_tb;

  logic        shift_clock = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire  [15:0] scan_out;
  int          cycles;
  int          trace;

  // Both clock ports carry the 100 MHz shift clock, resets are held off and
  // every functional input is quiet.
  fsync dut (
    .clk        (shift_clock),
    .rst_n      (1'b1),
    .in_valid   (1'b0),
    .in_i0      (12'd0),
    .in_q0      (12'd0),
    .in_i1      (12'd0),
    .in_q1      (12'd0),
    .out_valid  (),
    .out_i0     (),
    .out_q0     (),
    .out_i1     (),
    .out_q1     (),
    .out_frame  (),
    .out_pilot  (),
    .out_modcod (),
    .out_type   (),
    .ctrl_clk   (shift_clock),
    .ctrl_rst_n (1'b1),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .cmd_data   (32'd0),
    .cmd_last   (1'b0),
    .rsp_valid  (),
    .rsp_ready  (1'b0),
    .rsp_data   (),
    .rsp_last   (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 shift_clock = ~shift_clock;

  // Each line: the bits driven before edge n, then scan_out as it stands
  // after edge n - 1
  initial begin
    string file_name;
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "SCAN no +cycles");
    if (!$value$plusargs("trace=%s", file_name))
      $fatal(1, "SCAN no +trace file");
    trace = $fopen(file_name, "w");
    repeat (cycles) begin
      @(negedge shift_clock);
      scan_in = $urandom;
      #1;
      $fwrite(trace, "%b %b\n", scan_in, scan_out);
    end
    $fclose(trace);
    $display("SCAN done %0d cycles", cycles);
    $finish;
  end

endmodule

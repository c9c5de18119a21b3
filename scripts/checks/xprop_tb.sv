// Four-state run: both resets, symbol traffic and commands, no unknown output
`timescale 1ns/1ps

module xprop_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [11:0] in_i0 = 12'd0;
  logic [11:0] in_q0 = 12'd0;
  logic [11:0] in_i1 = 12'd0;
  logic [11:0] in_q1 = 12'd0;
  logic        out_valid;
  logic [11:0] out_i0;
  logic [11:0] out_q0;
  logic [11:0] out_i1;
  logic [11:0] out_q1;
  logic [1:0]  out_frame;
  logic [1:0]  out_pilot;
  logic [5:0]  out_modcod;
  logic [1:0]  out_type;
  logic        ctrl_clk = 1'b0;
  logic        ctrl_rst_n = 1'b1;
  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [31:0] cmd_data = 32'd0;
  logic        cmd_last = 1'b0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [31:0] rsp_data;
  logic        rsp_last;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  fsync dut (.*);

  // Clocks as in the project bench
  always #0.5 clk = ~clk;
  initial begin
    #1.3;
    forever #1.25 ctrl_clk = ~ctrl_clk;
  end

  // Icarus 13 gets $isunknown of a concatenation wrong, so we reduce instead.
  // A macro rather than a function, because a function's argument would cut
  // a wide concatenation down to its own width.
  `define UNKNOWN(value) ((^(value)) === 1'bx)

  // Checking starts once both resets have been released
  logic checking = 1'b0;
  int   core_errors = 0;
  int   ctrl_errors = 0;
  int   valid_clocks = 0;
  int   frames = 0;
  int   replies = 0;
  int   core_clock = 0;

  always @(negedge clk) begin
    core_clock <= core_clock + 1;
    if (checking) begin
      if (`UNKNOWN({out_valid, out_frame, out_pilot, out_modcod, out_type})
          || `UNKNOWN({out_i0, out_q0, out_i1, out_q1, scan_out})) begin
        if (core_errors < 10)
          $display("XPROP core t=%0t out_valid=%b out_frame=%b out_pilot=%b out_modcod=%b out_type=%b out_i0=%h out_q0=%h out_i1=%h out_q1=%h scan_out=%h",
                   $time, out_valid, out_frame, out_pilot, out_modcod, out_type,
                   out_i0, out_q0, out_i1, out_q1, scan_out);
        core_errors++;
      end
      if (out_valid === 1'b1)
        valid_clocks++;
      if (out_frame !== 2'b00)
        frames++;
    end
  end

  always @(negedge ctrl_clk) begin
    if (checking) begin
      if (`UNKNOWN({cmd_ready, rsp_valid, rsp_last}) || (rsp_valid === 1'b1 && `UNKNOWN(rsp_data))) begin
        if (ctrl_errors < 10)
          $display("XPROP ctrl t=%0t cmd_ready=%b rsp_valid=%b rsp_last=%b rsp_data=%h",
                   $time, cmd_ready, rsp_valid, rsp_last, rsp_data);
        ctrl_errors++;
      end
    end
  end

  always @(posedge ctrl_clk) begin
    if (rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
      if ($test$plusargs("verbose"))
        $display("XPROP reply word %h last %b at core clock %0d", rsp_data, rsp_last, core_clock);
      if (rsp_last === 1'b1)
        replies++;
    end
  end

  // Symbol stimulus
  // Lines of RST VALID I0 Q0 I1 Q1 COUNT after one comment line. Our own
  // core reset in mid-traffic is laid over the file's RST column.
  string stim_file;
  int    stim_clocks = 0;
  int    core_reset_at;
  logic  extra_core_reset = 1'b0;
  logic  stim_done = 1'b0;

  initial begin
    int    file;
    int    fields;
    int    rst_value;
    int    valid_value;
    int    count;
    int    sent;
    logic [11:0] i0, q0, i1, q1;
    string comment;

    if (!$value$plusargs("stim=%s", stim_file))
      $fatal(1, "XPROP no +stim file");
    if (!$value$plusargs("clocks=%d", stim_clocks) || !$value$plusargs("core_reset_at=%d", core_reset_at))
      $fatal(1, "XPROP no +clocks or +core_reset_at");
    file = $fopen(stim_file, "r");
    if (file == 0)
      $fatal(1, "XPROP can't open %s", stim_file);
    void'($fgets(comment, file));

    sent = 0;
    while (sent < stim_clocks) begin
      fields = $fscanf(file, "%d %d %h %h %h %h %d\n", rst_value, valid_value, i0, q0, i1, q1, count);
      if (fields != 7)
        $fatal(1, "XPROP stim line %0d unreadable", sent);
      repeat (count) begin
        if (sent == stim_clocks)
          break;
        @(negedge clk);
        rst_n = rst_value[0] & ~extra_core_reset;
        in_valid = valid_value[0];
        in_i0 = i0;
        in_q0 = q0;
        in_i1 = i1;
        in_q1 = q1;
        sent++;
      end
    end
    $fclose(file);
    stim_done = 1'b1;
  end

  // Core reset in mid-traffic, asserted between clock edges
  initial begin
    wait (stim_clocks > 0);
    wait (core_clock == core_reset_at);
    #0.2 extra_core_reset = 1'b1;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.2 extra_core_reset = 1'b0;
  end

  // Command words
  task automatic send(input logic [31:0] word, input logic last);
    @(negedge ctrl_clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    cmd_last = last;
    do
      @(posedge ctrl_clk);
    while (cmd_ready !== 1'b1);
    @(negedge ctrl_clk);
    cmd_valid = 1'b0;
    cmd_last = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ctrl_clk);
  endtask

  // Reply stalls
  initial begin
    forever begin
      @(negedge ctrl_clk);
      rsp_ready = ($urandom_range(0, 3) != 0);
    end
  end

  logic commands_done = 1'b0;
  int   replies_expected = 0;

  initial begin
    // Both resets together at the start
    #0.1 rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    repeat (8) @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    wait (rst_n === 1'b1);
    repeat (4) @(posedge clk);
    repeat (4) @(posedge ctrl_clk);
    checking = 1'b1;

    // The first word after a reset is a packet header, here with no valid operation
    send(32'h00000000, 1'b1);
    idle(4);
    replies_expected = 1;

    // Reads and writes of every kind
    send(32'h11000001, 1'b1);
    send(32'h14000102, 1'b1);
    send(32'h21000803, 1'b0);
    send(32'h00000060, 1'b1);
    send(32'h13000804, 1'b1);
    send(32'h14004005, 1'b1);
    send(32'h22000a06, 1'b0);
    send(32'h00000302, 1'b0);
    send(32'h00000001, 1'b1);
    send(32'h11000b07, 1'b1);
    replies_expected += 7;

    // Malformed packets: short, long, unknown address, bad operation
    send(32'h21000808, 1'b1);
    send(32'h11000109, 1'b0);
    send(32'h00000000, 1'b1);
    send(32'h1100070a, 1'b1);
    send(32'hf000000b, 1'b1);
    send(32'h1000000c, 1'b1);
    replies_expected += 5;

    // Control reset between a write's header and its data
    send(32'h21000b0d, 1'b0);
    @(negedge ctrl_clk);
    #0.3 ctrl_rst_n = 1'b0;
    idle(5);
    ctrl_rst_n = 1'b1;
    idle(6);
    send(32'h00000005, 1'b1);
    send(32'h11000b0e, 1'b1);
    replies_expected += 2;

    // A read in the first cycles after the core reset ends
    wait (core_clock == core_reset_at + 7);
    send(32'h11000000, 1'b1);
    send(32'h11000100, 1'b1);
    replies_expected += 2;

    while (!stim_done) begin
      send(32'h11000200, 1'b1);
      replies_expected += 1;
    end
    commands_done = 1'b1;
  end

  // End of run, with a bound on the time it may take
  initial begin
    wait (stim_done && commands_done);
    repeat (40) @(posedge ctrl_clk);
    $display("XPROP result core_errors=%0d ctrl_errors=%0d valid_clocks=%0d frame_flags=%0d replies=%0d replies_expected=%0d clocks=%0d",
             core_errors, ctrl_errors, valid_clocks, frames, replies, replies_expected, core_clock);
    $finish;
  end

  initial begin
    #200000;
    $display("XPROP timeout at core clock %0d", core_clock);
    $finish;
  end

endmodule

`undef UNKNOWN

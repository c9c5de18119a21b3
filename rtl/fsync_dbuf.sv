// Delay buffer. Every clock writes one word per lane and reads the word
// written 2,047 clocks earlier, so the delay does not depend on the symbol rate.
// Word A lives in bank A[2:0] at row A[10:3], and each bank is read at a row one
// clock before it is written there, so no bank is read and written at once. A
// fill counter hides the words written before the last reset.
module fsync_dbuf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid_q,
  input  logic [11:0] in_i0_q,
  input  logic [11:0] in_q0_q,
  input  logic [11:0] in_i1_q,
  input  logic [11:0] in_q1_q,
  input  logic [1:0]  wr_frame,
  input  logic [1:0]  wr_pilot,

  output logic        wr_valid,
  output logic [7:0]  wr_a0,
  output logic [7:0]  wr_b0,
  output logic [7:0]  wr_a1,
  output logic [7:0]  wr_b1,
  output logic [10:0] wr_addr,

  output logic        rd_valid,
  output logic [11:0] rd_i0,
  output logic [11:0] rd_q0,
  output logic [11:0] rd_i1,
  output logic [11:0] rd_q1,
  output logic [1:0]  rd_frame,
  output logic [1:0]  rd_pilot,
  output logic [10:0] rd_addr
);

  localparam int FILL_CLOCKS = 2051;

  // Write stage 1 data, flags come from the flywheel
  logic [11:0] wr_i0;
  logic [11:0] wr_q0;
  logic [11:0] wr_i1;
  logic [11:0] wr_q1;

  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= in_valid_q;
  end

  always_ff @(posedge clk) begin
    wr_i0 <= in_i0_q;
    wr_q0 <= in_q0_q;
    wr_i1 <= in_i1_q;
    wr_q1 <= in_q1_q;
  end

  // Address of the stage-1 word, which the macro writes two edges later
  logic [10:0] addr_count;

  always_ff @(posedge clk) begin
    if (rst)
      addr_count <= 11'd0;
    else
      addr_count <= addr_count + 11'd1;
  end

  assign wr_addr = addr_count;

  // The estimator works on the 8-bit form
  assign wr_a0 = wr_i0[11:4];
  assign wr_b0 = wr_q0[11:4];
  assign wr_a1 = wr_i1[11:4];
  assign wr_b1 = wr_q1[11:4];

  // Bank timing: bank b is read at the next edge when b == addr_count + 1
  // and written at the edge after, at the row of addr_count + 1
  logic [10:0] next_read_addr;
  logic [7:0]  load_addr;
  logic [7:0]  load_data;

  assign next_read_addr = addr_count + 11'd1;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      load_addr[bank] = (next_read_addr[2:0] == 3'(bank));
      load_data[bank] = (addr_count[2:0] == 3'(bank));
    end
  end

  // Macro pin registers, enables
  logic [7:0] bank_ce [2];
  logic [7:0] bank_we [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst) begin
        bank_ce[lane] <= 8'd0;
        bank_we[lane] <= 8'd0;
      end else begin
        bank_ce[lane] <= load_addr | load_data;
        bank_we[lane] <= load_data;
      end
    end
  end

  // Stage-1 words
  logic [26:0] wr_word [2];

  assign wr_word[0] = {wr_pilot[0], wr_frame[0], wr_valid, wr_q0, wr_i0};
  assign wr_word[1] = {wr_pilot[1], wr_frame[1], wr_valid, wr_q1, wr_i1};

  // Gated address and data registers at the macro pins
  logic [7:0]  pin_addr [2][8];
  logic [26:0] pin_data [2][8];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      logic        addr_clk;
      logic        data_clk;
      logic [7:0]  addr_q;
      logic [26:0] data_q;

      fsync_icg u_addr_icg (
        .clk      (clk),
        .enable   (load_addr[bank]),
        .in_reset (rst),
        .scan_en  (scan_en),
        .gclk     (addr_clk)
      );

      fsync_icg u_data_icg (
        .clk      (clk),
        .enable   (load_data[bank]),
        .in_reset (rst),
        .scan_en  (scan_en),
        .gclk     (data_clk)
      );

      always_ff @(posedge addr_clk) begin
        addr_q <= next_read_addr[10:3];
      end

      always_ff @(posedge data_clk) begin
        data_q <= wr_word[lane];
      end

      assign pin_addr[lane][bank] = addr_q;
      assign pin_data[lane][bank] = data_q;
    end
  end

  // Macros
  logic [31:0] bank_rdata [2][8];
  logic [7:0]  read_select [2];

  fsync_sram u_lane0_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0][0]),
    .we    (bank_we[0][0]),
    .addr  (pin_addr[0][0]),
    .wdata ({5'd0, pin_data[0][0]}),
    .rdata (bank_rdata[0][0])
  );

  fsync_sram u_lane0_bank1 (
    .clk   (clk),
    .ce    (bank_ce[0][1]),
    .we    (bank_we[0][1]),
    .addr  (pin_addr[0][1]),
    .wdata ({5'd0, pin_data[0][1]}),
    .rdata (bank_rdata[0][1])
  );

  fsync_sram u_lane0_bank2 (
    .clk   (clk),
    .ce    (bank_ce[0][2]),
    .we    (bank_we[0][2]),
    .addr  (pin_addr[0][2]),
    .wdata ({5'd0, pin_data[0][2]}),
    .rdata (bank_rdata[0][2])
  );

  fsync_sram u_lane0_bank3 (
    .clk   (clk),
    .ce    (bank_ce[0][3]),
    .we    (bank_we[0][3]),
    .addr  (pin_addr[0][3]),
    .wdata ({5'd0, pin_data[0][3]}),
    .rdata (bank_rdata[0][3])
  );

  fsync_sram u_lane0_bank4 (
    .clk   (clk),
    .ce    (bank_ce[0][4]),
    .we    (bank_we[0][4]),
    .addr  (pin_addr[0][4]),
    .wdata ({5'd0, pin_data[0][4]}),
    .rdata (bank_rdata[0][4])
  );

  fsync_sram u_lane0_bank5 (
    .clk   (clk),
    .ce    (bank_ce[0][5]),
    .we    (bank_we[0][5]),
    .addr  (pin_addr[0][5]),
    .wdata ({5'd0, pin_data[0][5]}),
    .rdata (bank_rdata[0][5])
  );

  fsync_sram u_lane0_bank6 (
    .clk   (clk),
    .ce    (bank_ce[0][6]),
    .we    (bank_we[0][6]),
    .addr  (pin_addr[0][6]),
    .wdata ({5'd0, pin_data[0][6]}),
    .rdata (bank_rdata[0][6])
  );

  fsync_sram u_lane0_bank7 (
    .clk   (clk),
    .ce    (bank_ce[0][7]),
    .we    (bank_we[0][7]),
    .addr  (pin_addr[0][7]),
    .wdata ({5'd0, pin_data[0][7]}),
    .rdata (bank_rdata[0][7])
  );

  fsync_sram u_lane1_bank0 (
    .clk   (clk),
    .ce    (bank_ce[1][0]),
    .we    (bank_we[1][0]),
    .addr  (pin_addr[1][0]),
    .wdata ({5'd0, pin_data[1][0]}),
    .rdata (bank_rdata[1][0])
  );

  fsync_sram u_lane1_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1][1]),
    .we    (bank_we[1][1]),
    .addr  (pin_addr[1][1]),
    .wdata ({5'd0, pin_data[1][1]}),
    .rdata (bank_rdata[1][1])
  );

  fsync_sram u_lane1_bank2 (
    .clk   (clk),
    .ce    (bank_ce[1][2]),
    .we    (bank_we[1][2]),
    .addr  (pin_addr[1][2]),
    .wdata ({5'd0, pin_data[1][2]}),
    .rdata (bank_rdata[1][2])
  );

  fsync_sram u_lane1_bank3 (
    .clk   (clk),
    .ce    (bank_ce[1][3]),
    .we    (bank_we[1][3]),
    .addr  (pin_addr[1][3]),
    .wdata ({5'd0, pin_data[1][3]}),
    .rdata (bank_rdata[1][3])
  );

  fsync_sram u_lane1_bank4 (
    .clk   (clk),
    .ce    (bank_ce[1][4]),
    .we    (bank_we[1][4]),
    .addr  (pin_addr[1][4]),
    .wdata ({5'd0, pin_data[1][4]}),
    .rdata (bank_rdata[1][4])
  );

  fsync_sram u_lane1_bank5 (
    .clk   (clk),
    .ce    (bank_ce[1][5]),
    .we    (bank_we[1][5]),
    .addr  (pin_addr[1][5]),
    .wdata ({5'd0, pin_data[1][5]}),
    .rdata (bank_rdata[1][5])
  );

  fsync_sram u_lane1_bank6 (
    .clk   (clk),
    .ce    (bank_ce[1][6]),
    .we    (bank_we[1][6]),
    .addr  (pin_addr[1][6]),
    .wdata ({5'd0, pin_data[1][6]}),
    .rdata (bank_rdata[1][6])
  );

  fsync_sram u_lane1_bank7 (
    .clk   (clk),
    .ce    (bank_ce[1][7]),
    .we    (bank_we[1][7]),
    .addr  (pin_addr[1][7]),
    .wdata ({5'd0, pin_data[1][7]}),
    .rdata (bank_rdata[1][7])
  );

  // One-hot select of the bank read at this edge
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst)
        read_select[lane] <= 8'd0;
      else
        read_select[lane] <= bank_ce[lane] & ~bank_we[lane];
    end
  end

  // Eight-way bank select straight into the read register
  logic [26:0] read_word [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      read_word[lane] = 27'd0;
      for (int bank = 0; bank < 8; bank++) begin
        read_word[lane] = read_word[lane] | (bank_rdata[lane][bank][26:0] & {27{read_select[lane][bank]}});
      end
    end
  end

  // Fill counter: the first word written after the reset reaches the read
  // register 2,051 clocks after the first clock out of reset
  logic [11:0] fill_count;
  logic        filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count <= 12'd0;
      filled <= 1'b0;
    end else if (!filled) begin
      fill_count <= fill_count + 12'd1;
      filled <= (fill_count == 12'(FILL_CLOCKS - 1));
    end
  end

  // Read register
  always_ff @(posedge clk) begin
    if (rst || !filled) begin
      rd_valid <= 1'b0;
      rd_frame <= 2'b0;
      rd_pilot <= 2'b0;
    end else begin
      rd_valid <= read_word[0][24];
      rd_frame <= {read_word[1][25], read_word[0][25]};
      rd_pilot <= {read_word[1][26], read_word[0][26]};
    end
  end

  always_ff @(posedge clk) begin
    rd_i0 <= read_word[0][11:0];
    rd_q0 <= read_word[0][23:12];
    rd_i1 <= read_word[1][11:0];
    rd_q1 <= read_word[1][23:12];
    rd_addr <= addr_count - 11'd1;
  end

endmodule

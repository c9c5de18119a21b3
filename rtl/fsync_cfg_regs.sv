// Register file and core end of the register crossing.
// A request seen through the synchronizer is copied into local hold registers, and on the
// next clock we carry it out or refuse it. A write lands on that clock, and one clock later
// read_data, the served bit and acknowledge are set (the length table is looked up in
// between). Every request gets this answer, also while the core is in reset, so the control
// side never waits on a reset and its status always matches what was done here.
module fsync_cfg_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request,
  input  logic [7:0]  access_address,
  input  logic [17:0] access_data,
  input  logic        access_write,
  input  logic        access_first,
  output logic        acknowledge,
  output logic        served,
  output logic        core_active,
  output logic [31:0] read_data,

  input  logic        apply,
  output logic [7:0]  threshold,
  output logic [3:0]  window,
  output logic [3:0]  lock_count,
  output logic [3:0]  unlock_count,
  output logic [17:0] scramble_x0,
  output logic [17:0] scramble_x1,

  input  logic [6:0]  len_index,
  output logic [8:0]  len_slots,

  input  logic        stat_locked,
  input  logic        stat_pred,
  input  logic [3:0]  stat_hits,
  input  logic [3:0]  stat_misses,
  input  logic [23:0] stat_freq,

  input  logic        ev_header,
  input  logic        ev_miss,
  input  logic        ev_tag_error,
  input  logic        ev_est_error
);

  localparam logic [31:0] ID_VALUE = 32'h4653_0200;
  localparam logic [7:0]  THRESHOLD_RESET = 8'd72;
  localparam logic [3:0]  WINDOW_RESET = 4'd8;
  localparam logic [3:0]  LOCK_COUNT_RESET = 4'd2;
  localparam logic [3:0]  UNLOCK_COUNT_RESET = 4'd3;
  localparam logic [17:0] SCRAMBLE_X0_RESET = 18'h00001;
  localparam logic [17:0] SCRAMBLE_X1_RESET = 18'h01008;

  // DVB-S2 slot counts at index 2 MODCOD + short, DVB-S2X entries unloaded
  function automatic logic [8:0] length_reset(input int entry);
    int modcod;
    logic short_frame;
    modcod = entry / 2;
    short_frame = entry[0];
    if (entry >= 64) begin
      return 9'd0;
    end else if (modcod == 0) begin
      return 9'd36;
    end else if (modcod <= 11) begin
      return short_frame ? 9'd90 : 9'd360;
    end else if (modcod <= 17) begin
      return short_frame ? 9'd60 : 9'd240;
    end else if (modcod <= 23) begin
      return short_frame ? 9'd45 : 9'd180;
    end else if (modcod <= 28) begin
      return short_frame ? 9'd36 : 9'd144;
    end else begin
      return 9'd0;
    end
  endfunction

  // Request synchronizer
  logic request_seen;

  fsync_sync request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  // Handshake
  // These flops have no reset and settle from the request line, so a request is answered,
  // and refused, also while the core is held in reset.
  logic serving;
  logic finishing;
  logic take;

  assign take = request_seen & ~acknowledge & ~serving & ~finishing;

  always_ff @(posedge clk) begin
    serving <= take;
    finishing <= serving;
    if (finishing) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Access held in the core domain
  logic [7:0]  hold_address;
  logic [17:0] hold_data;
  logic        hold_write;
  logic        hold_first;

  always_ff @(posedge clk) begin
    if (take) begin
      hold_address <= access_address;
      hold_data <= access_data;
      hold_write <= access_write;
      hold_first <= access_first;
    end
  end

  // Serve or refuse
  // After a core reset nothing is served until the request line has been seen low, so a
  // request raised before the reset is refused. An access after the first of a command is
  // refused once the core has been in reset since the access before it, because the reset
  // has undone the command's earlier writes.
  logic interrupted;
  logic carry_out;

  assign carry_out = serving & core_active & (hold_first | ~interrupted);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_active <= 1'b0;
      interrupted <= 1'b1;
    end else begin
      core_active <= core_active | ~request_seen;
      if (carry_out) begin
        interrupted <= 1'b0;
      end
    end
  end

  // The reset undoes a write carried out at clock f, and overrides one at f + 1, so the
  // answer of either is turned into a refusal one clock later, with the acknowledge.
  always_ff @(posedge clk) begin
    if (serving) begin
      served <= carry_out;
    end else if (finishing) begin
      served <= served & ~rst;
    end
  end

  logic write_strobe;

  assign write_strobe = carry_out & hold_write;

  // Timing settings as written
  logic [7:0]  threshold_reg;
  logic [3:0]  window_reg;
  logic [3:0]  lock_count_reg;
  logic [3:0]  unlock_count_reg;
  logic [17:0] scramble_x0_reg;
  logic [17:0] scramble_x1_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      threshold_reg <= THRESHOLD_RESET;
      window_reg <= WINDOW_RESET;
      lock_count_reg <= LOCK_COUNT_RESET;
      unlock_count_reg <= UNLOCK_COUNT_RESET;
      scramble_x0_reg <= SCRAMBLE_X0_RESET;
      scramble_x1_reg <= SCRAMBLE_X1_RESET;
    end else if (write_strobe) begin
      case (hold_address)
        8'h08: threshold_reg <= hold_data[7:0];
        8'h09: window_reg <= hold_data[3:0];
        8'h0A: begin
          lock_count_reg <= hold_data[3:0];
          unlock_count_reg <= hold_data[11:8];
        end
        8'h0B: scramble_x0_reg <= hold_data;
        8'h0C: scramble_x1_reg <= hold_data;
        default: begin
        end
      endcase
    end
  end

  // Active settings, loaded on apply
  logic active_clk;

  fsync_icg active_icg (
    .clk(clk),
    .enable(apply),
    .in_reset(rst),
    .scan_en(scan_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      threshold <= THRESHOLD_RESET;
      window <= WINDOW_RESET;
      lock_count <= LOCK_COUNT_RESET;
      unlock_count <= UNLOCK_COUNT_RESET;
      scramble_x0 <= SCRAMBLE_X0_RESET;
      scramble_x1 <= SCRAMBLE_X1_RESET;
    end else begin
      // The users take a count of 0 as 1, so it is mapped here once for all of them.
      threshold <= threshold_reg;
      window <= window_reg == 4'd0 ? 4'd1 : window_reg;
      lock_count <= lock_count_reg == 4'd0 ? 4'd1 : lock_count_reg;
      unlock_count <= unlock_count_reg == 4'd0 ? 4'd1 : unlock_count_reg;
      scramble_x0 <= scramble_x0_reg;
      scramble_x1 <= scramble_x1_reg;
    end
  end

  // Length table, one clock gate per entry
  logic [8:0] length [128];

  for (genvar entry = 0; entry < 128; entry++) begin : g_length
    logic       entry_clk;
    logic [8:0] slots;

    fsync_icg length_icg (
      .clk(clk),
      .enable(write_strobe && hold_address == 8'(64 + entry)),
      .in_reset(rst),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        slots <= length_reset(entry);
      end else begin
        slots <= hold_data[8:0];
      end
    end

    assign length[entry] = slots;
  end

  always_ff @(posedge clk) begin
    len_slots <= length[len_index];
  end

  // Event counters
  logic [15:0] header_count;
  logic [15:0] miss_count;
  logic [15:0] tag_error_count;
  logic [15:0] est_error_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_count <= 16'd0;
      miss_count <= 16'd0;
      tag_error_count <= 16'd0;
      est_error_count <= 16'd0;
    end else begin
      if (ev_header) begin
        header_count <= header_count + 16'd1;
      end
      if (ev_miss) begin
        miss_count <= miss_count + 16'd1;
      end
      if (ev_tag_error) begin
        tag_error_count <= tag_error_count + 16'd1;
      end
      if (ev_est_error) begin
        est_error_count <= est_error_count + 16'd1;
      end
    end
  end

  // Read
  logic        length_address;
  logic [6:0]  length_entry;
  logic [8:0]  length_value;
  logic [31:0] other_value;

  // Only known addresses reach us, so every address from 0x40 up is a LENGTH entry.
  assign length_address = hold_address[7:6] != 2'b00;
  assign length_entry = {hold_address[7], hold_address[5:0]};

  always_ff @(posedge clk) begin
    if (serving) begin
      length_value <= length[length_entry];
    end
  end

  always_comb begin
    case (hold_address[5:0])
      6'h00: other_value = ID_VALUE;
      6'h01: other_value = {20'd0, stat_misses, stat_hits, 2'd0, stat_pred, stat_locked};
      6'h02: other_value = {{8{stat_freq[23]}}, stat_freq};
      6'h03: other_value = {16'd0, header_count};
      6'h04: other_value = {16'd0, miss_count};
      6'h05: other_value = {16'd0, tag_error_count};
      6'h06: other_value = {16'd0, est_error_count};
      6'h08: other_value = {24'd0, threshold_reg};
      6'h09: other_value = {28'd0, window_reg};
      6'h0A: other_value = {20'd0, unlock_count_reg, 4'd0, lock_count_reg};
      6'h0B: other_value = {14'd0, scramble_x0_reg};
      6'h0C: other_value = {14'd0, scramble_x1_reg};
      default: other_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      read_data <= length_address ? {23'd0, length_value} : other_value;
    end
  end

endmodule

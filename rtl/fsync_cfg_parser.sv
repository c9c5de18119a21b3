// Command parser, reply generator and control end of the register crossing.
// We take words up to cmd_last and judge the packet as a whole, so a bad packet
// gets its reply and nothing crosses. A good packet crosses one register at a time
// with a four-phase request and acknowledge. The core answers each request with a served
// bit, and the reply starts once the last access has been served or one has been refused.
// After a control reset the first word taken starts a new packet.
module fsync_cfg_parser (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [31:0] cmd_data,
  input  logic        cmd_last,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_last,

  output logic        request,
  output logic [7:0]  access_address,
  output logic [17:0] access_data,
  output logic        access_write,
  output logic        access_first,
  input  logic        acknowledge,
  input  logic        served,
  input  logic        core_active,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    RECEIVE,
    CHECK,
    ARM,
    WAIT,
    ANSWER,
    REPLY
  } phase_t;

  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_RESET = 4'd4;

  // Synchronizers from the core
  logic acknowledge_seen;
  logic core_seen;

  fsync_sync acknowledge_sync (
    .clk(ctrl_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  fsync_sync active_sync (
    .clk(ctrl_clk),
    .d(core_active),
    .q(core_seen)
  );

  // Parser state
  phase_t      phase;
  logic        ready_q;
  logic        valid_q;
  logic        in_packet;
  logic [2:0]  word_count;
  logic [3:0]  head_op;
  logic [3:0]  head_count;
  logic [7:0]  head_address;
  logic [7:0]  head_tag;
  logic [31:0] words [4];
  logic [1:0]  index;
  logic [1:0]  reply_index;
  logic        answer_served;

  // The handshakes fall with the reset synchronizer, not one edge later.
  assign cmd_ready = ready_q & ~ctrl_rst;
  assign rsp_valid = valid_q & ~ctrl_rst;

  logic take;
  logic reply_taken;

  assign take = cmd_valid & ready_q;
  assign reply_taken = valid_q & rsp_ready;

  // Packet check
  logic       is_read;
  logic       is_write;
  logic       count_ok;
  logic       length_ok;
  logic       address_ok;
  logic [3:0] check_status;
  logic [2:0] expected_words;
  logic [8:0] address;

  assign is_read = head_op == OP_READ;
  assign is_write = head_op == OP_WRITE;
  assign count_ok = head_count != 4'd0 && head_count <= 4'd4;
  assign expected_words = is_write ? head_count[2:0] : 3'd0;
  assign length_ok = word_count == expected_words;

  // Address range: 0x00-0x06 read-only, 0x08-0x0C and 0x40-0xBF read-write
  logic address_writable;
  logic address_known;

  always_comb begin
    address_ok = 1'b1;
    address = 9'd0;
    address_writable = 1'b0;
    address_known = 1'b0;
    for (int i = 0; i < 4; i++) begin
      address = {1'b0, head_address} + 9'(i);
      address_writable = (address >= 9'h008 && address <= 9'h00C) || (address >= 9'h040 && address <= 9'h0BF);
      address_known = address_writable || address <= 9'h006;
      if (4'(i) < head_count && !(is_write ? address_writable : address_known)) begin
        address_ok = 1'b0;
      end
    end
  end

  always_comb begin
    if (!(is_read || is_write) || !count_ok) begin
      check_status = 4'd3;
    end else if (!length_ok) begin
      check_status = 4'd1;
    end else if (!address_ok) begin
      check_status = 4'd2;
    end else begin
      check_status = STATUS_DONE;
    end
  end

  logic [27:0] head_echo;
  logic        last_access;
  logic [1:0]  last_index;

  assign head_echo = {head_count, 8'h00, head_address, head_tag};
  assign last_index = head_count[1:0] - 2'd1;
  assign last_access = index == last_index;

  // Control
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      phase <= RECEIVE;
      ready_q <= 1'b1;
      valid_q <= 1'b0;
      in_packet <= 1'b0;
      request <= 1'b0;
      rsp_last <= 1'b0;
    end else begin
      case (phase)
        RECEIVE: begin
          if (take) begin
            in_packet <= !cmd_last;
            if (cmd_last) begin
              ready_q <= 1'b0;
              phase <= CHECK;
            end
          end
        end

        CHECK: begin
          if (check_status != STATUS_DONE) begin
            valid_q <= 1'b1;
            rsp_last <= 1'b1;
            phase <= REPLY;
          end else begin
            phase <= ARM;
          end
        end

        ARM: begin
          if (!core_seen) begin
            valid_q <= 1'b1;
            rsp_last <= 1'b1;
            phase <= REPLY;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            phase <= WAIT;
          end
        end

        WAIT: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            phase <= ANSWER;
          end
        end

        ANSWER: begin
          if (answer_served && !last_access) begin
            phase <= ARM;
          end else begin
            valid_q <= 1'b1;
            rsp_last <= !(answer_served && is_read);
            phase <= REPLY;
          end
        end

        REPLY: begin
          if (reply_taken) begin
            if (rsp_last) begin
              valid_q <= 1'b0;
              ready_q <= 1'b1;
              phase <= RECEIVE;
            end else begin
              rsp_last <= reply_index == last_index;
            end
          end
        end

        default: begin
          phase <= RECEIVE;
        end
      endcase
    end
  end

  // Packet words and read results
  always_ff @(posedge ctrl_clk) begin
    if (phase == RECEIVE && take) begin
      if (!in_packet) begin
        head_op <= cmd_data[31:28];
        head_count <= cmd_data[27:24];
        head_address <= cmd_data[15:8];
        head_tag <= cmd_data[7:0];
        word_count <= 3'd0;
      end else begin
        if (!word_count[2]) begin
          words[word_count[1:0]] <= cmd_data;
        end
        if (word_count != 3'd7) begin
          word_count <= word_count + 3'd1;
        end
      end
    end

    if (phase == WAIT && acknowledge_seen) begin
      words[index] <= read_data;
    end
  end

  // The core settles the served bit no later than the acknowledge and holds it until
  // the request falls, so it is taken on the synchronized acknowledge alone.
  always_ff @(posedge ctrl_clk) begin
    if (phase == WAIT && acknowledge_seen) begin
      answer_served <= served;
    end
  end

  // Access registers, held while the request is up
  always_ff @(posedge ctrl_clk) begin
    if (phase == CHECK) begin
      index <= 2'd0;
      access_address <= head_address;
      access_data <= words[0][17:0];
      access_write <= is_write;
      access_first <= 1'b1;
    end

    if (phase == ANSWER && answer_served && !last_access) begin
      index <= index + 2'd1;
      access_address <= access_address + 8'd1;
      access_data <= words[index + 2'd1][17:0];
      access_first <= 1'b0;
    end
  end

  // Reply words
  always_ff @(posedge ctrl_clk) begin
    case (phase)
      CHECK: begin
        rsp_data <= {check_status, head_echo};
      end

      ARM: begin
        rsp_data <= {STATUS_RESET, head_echo};
      end

      ANSWER: begin
        rsp_data <= {answer_served ? STATUS_DONE : STATUS_RESET, head_echo};
        reply_index <= 2'd0;
      end

      REPLY: begin
        if (reply_taken) begin
          rsp_data <= words[reply_index];
          reply_index <= reply_index + 2'd1;
        end
      end

      default: begin
      end
    endcase
  end

endmodule

// Derotator. It follows the frame and pilot flags of the words read from the
// buffer, and a found frame, which has no flag, starts where the front
// descriptor's address and lane meet a word. A block start pops its estimate
// (and a frame start the descriptor) when address, lane and readiness agree,
// and the first symbol after a block picks the interpolated or the
// extrapolated run. Each valid symbol takes the running phase, which then
// advances by the slope, and is turned by the sine table over 12 stages.
module fsync_rot (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rd_valid,
  input  logic [11:0] rd_i0,
  input  logic [11:0] rd_q0,
  input  logic [11:0] rd_i1,
  input  logic [11:0] rd_q1,
  input  logic [1:0]  rd_frame,
  input  logic [1:0]  rd_pilot,
  input  logic [10:0] rd_addr,

  input  logic        desc_valid,
  input  logic [5:0]  desc_modcod,
  input  logic [1:0]  desc_type,
  input  logic        desc_found,
  input  logic [10:0] desc_addr,
  input  logic        desc_lane,
  input  logic [10:0] desc_last,
  input  logic        desc_push,
  input  logic [10:0] desc_push_last,
  input  logic        desc_push_found,
  output logic        desc_pop,

  input  logic        est_valid,
  input  logic [10:0] est_first,
  input  logic        est_lane,
  input  logic [10:0] est_last,
  input  logic        est_header,
  input  logic        est_found,
  input  logic [23:0] est_block_phase,
  input  logic [23:0] est_block_slope,
  input  logic [23:0] est_data_phase,
  input  logic        est_has_prev,
  input  logic [23:0] est_prev_phase,
  input  logic [23:0] est_prev_slope,
  input  logic        est_push,
  input  logic [10:0] est_push_last,
  input  logic        est_push_header,
  input  logic        est_push_found,
  output logic        est_pop,

  input  logic        flush_request,
  input  logic [10:0] flush_addr,
  output logic        queue_flush,

  output logic        out_valid,
  output logic [11:0] out_i0,
  output logic [11:0] out_q0,
  output logic [11:0] out_i1,
  output logic [11:0] out_q1,
  output logic [1:0]  out_frame,
  output logic [1:0]  out_pilot,
  output logic [5:0]  out_modcod,
  output logic [1:0]  out_type,
  output logic        ev_tag_error,
  output logic        ev_est_error
);

  // Readiness limits 2048 - R, with R = 128, 384 and 1024
  localparam logic [10:0] PILOT_READY = 11'd1920;
  localparam logic [10:0] HEADER_READY = 11'd1664;
  localparam logic [10:0] FOUND_READY = 11'd1024;

  typedef enum logic [1:0] {
    EVENT_NONE,
    EVENT_FRAME,
    EVENT_PILOT,
    EVENT_END
  } event_t;

  typedef enum logic [1:0] {
    BLOCK_NONE,
    BLOCK_HEADER,
    BLOCK_PILOT
  } block_t;

  function automatic logic ready(input logic [10:0] last, input logic [10:0] here, input logic [10:0] limit);
    logic [10:0] distance;
    distance = last - here;
    return distance <= limit;
  endfunction

  // Found frame start of the next word, tested one clock ahead against the
  // front descriptor because the stage-1 events need it with the word
  logic [10:0] next_addr;
  logic [1:0]  found_start;
  logic [1:0]  word_frame;

  assign next_addr = rd_addr + 11'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      found_start <= 2'b00;
    end else begin
      found_start <= 2'b00;
      if (desc_valid && desc_found && !desc_pop && (desc_addr == next_addr) && ready(desc_last, next_addr, FOUND_READY))
        found_start <= desc_lane ? 2'b10 : 2'b01;
    end
  end

  assign word_frame = rd_frame | found_start;

  // Stage registers. The symbols of stages 1 to 7 are loaded only for valid
  // words, the flags run to stage 11 and the output register is stage 12.
  logic        valid [1:11];
  logic [1:0]  frame [1:11];
  logic [1:0]  pilot [1:11];
  logic [47:0] symbols [1:7];
  logic        stage_clk [1:7];

  logic        stage_enable [1:7];
  logic [47:0] stage_input [1:7];

  assign stage_enable[1] = rd_valid;
  assign stage_input[1] = {rd_q1, rd_i1, rd_q0, rd_i0};

  for (genvar stage = 2; stage <= 7; stage++) begin : g_chain
    assign stage_enable[stage] = valid[stage - 1];
    assign stage_input[stage] = symbols[stage - 1];
  end

  for (genvar stage = 1; stage <= 7; stage++) begin : g_symbols
    logic [47:0] held;

    fsync_icg u_stage_icg (
      .clk      (clk),
      .enable   (stage_enable[stage]),
      .in_reset (rst),
      .scan_en  (scan_en),
      .gclk     (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      held <= stage_input[stage];
    end

    assign symbols[stage] = held;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 11; stage++) begin
        valid[stage] <= 1'b0;
        frame[stage] <= 2'b0;
        pilot[stage] <= 2'b0;
      end
    end else begin
      valid[1] <= rd_valid;
      frame[1] <= rd_valid ? word_frame : 2'b0;
      pilot[1] <= rd_valid ? rd_pilot : 2'b0;
      for (int stage = 2; stage <= 11; stage++) begin
        valid[stage] <= valid[stage - 1];
        frame[stage] <= frame[stage - 1];
        pilot[stage] <= pilot[stage - 1];
      end
    end
  end

  // Stage 1: block events of both lanes, lane 0 first
  block_t     block_state;
  logic [6:0] header_left;
  logic       previous_pilot;

  event_t     lane0_event;
  event_t     lane1_event;
  block_t     lane0_block;
  logic [6:0] lane0_left;
  block_t     lane1_block;
  logic [6:0] lane1_left;

  always_comb begin
    if (word_frame[0])
      lane0_event = EVENT_FRAME;
    else if (rd_pilot[0] && !previous_pilot)
      lane0_event = EVENT_PILOT;
    else if ((block_state == BLOCK_PILOT && !rd_pilot[0]) || (block_state == BLOCK_HEADER && header_left == 7'd0))
      lane0_event = EVENT_END;
    else
      lane0_event = EVENT_NONE;

    case (lane0_event)
      EVENT_FRAME: lane0_block = BLOCK_HEADER;
      EVENT_PILOT: lane0_block = BLOCK_PILOT;
      EVENT_END:   lane0_block = BLOCK_NONE;
      default:     lane0_block = block_state;
    endcase

    if (lane0_event == EVENT_FRAME)
      lane0_left = 7'd89;
    else if (lane0_block == BLOCK_HEADER)
      lane0_left = header_left - 7'd1;
    else
      lane0_left = header_left;

    if (word_frame[1])
      lane1_event = EVENT_FRAME;
    else if (rd_pilot[1] && !rd_pilot[0])
      lane1_event = EVENT_PILOT;
    else if ((lane0_block == BLOCK_PILOT && !rd_pilot[1]) || (lane0_block == BLOCK_HEADER && lane0_left == 7'd0))
      lane1_event = EVENT_END;
    else
      lane1_event = EVENT_NONE;

    case (lane1_event)
      EVENT_FRAME: lane1_block = BLOCK_HEADER;
      EVENT_PILOT: lane1_block = BLOCK_PILOT;
      EVENT_END:   lane1_block = BLOCK_NONE;
      default:     lane1_block = lane0_block;
    endcase

    if (lane1_event == EVENT_FRAME)
      lane1_left = 7'd89;
    else if (lane1_block == BLOCK_HEADER)
      lane1_left = lane0_left - 7'd1;
    else
      lane1_left = lane0_left;
  end

  event_t      s1_event;
  logic        s1_lane;
  logic [10:0] s1_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_state <= BLOCK_NONE;
      header_left <= 7'd0;
      previous_pilot <= 1'b0;
      s1_event <= EVENT_NONE;
      s1_lane <= 1'b0;
    end else begin
      s1_event <= EVENT_NONE;
      s1_lane <= 1'b0;
      if (rd_valid) begin
        block_state <= lane1_block;
        header_left <= lane1_left;
        previous_pilot <= rd_pilot[1];
        if (lane0_event != EVENT_NONE) begin
          s1_event <= lane0_event;
        end else begin
          s1_event <= lane1_event;
          s1_lane <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_addr <= rd_addr;
  end

  // Stage 2: queue fronts against the word, the lock-loss flush
  logic        flush_pending;
  logic [10:0] pending_addr;
  logic        flush_now;

  assign flush_now = flush_pending && (s1_addr == pending_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      queue_flush <= 1'b0;
    end else begin
      queue_flush <= flush_now;
      if (flush_request)
        flush_pending <= 1'b1;
      else if (flush_now)
        flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_request)
      pending_addr <= flush_addr;
  end

  event_t s2_event;
  logic   s2_lane;
  logic   s2_est_match;
  logic   s2_est_ready;
  logic   s2_est_next;
  logic   s2_desc_match;

  logic        front_usable;
  logic [10:0] est_limit;

  assign front_usable = !flush_now && !queue_flush;
  assign est_limit = !est_header ? PILOT_READY : est_found ? FOUND_READY : HEADER_READY;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_event <= EVENT_NONE;
      s2_lane <= 1'b0;
      s2_est_match <= 1'b0;
      s2_est_ready <= 1'b0;
      s2_est_next <= 1'b0;
      s2_desc_match <= 1'b0;
    end else begin
      s2_event <= s1_event;
      s2_lane <= s1_lane;
      s2_est_match <= front_usable && est_valid && (est_first == s1_addr) && (est_lane == s1_lane)
                      && (est_header == (s1_event == EVENT_FRAME));
      s2_est_ready <= ready(est_last, s1_addr, est_limit);
      s2_est_next <= front_usable && est_valid && est_has_prev;
      s2_desc_match <= front_usable && desc_valid && (desc_addr == s1_addr) && (desc_lane == s1_lane)
                       && ready(desc_last, s1_addr, desc_found ? FOUND_READY : HEADER_READY);
    end
  end

  // Stage 3: pops, errors, the run that starts with this word
  logic        current_valid;
  logic [23:0] current_data_phase;
  logic [23:0] current_slope;

  logic        s3_load;
  logic        s3_lane;
  logic [23:0] s3_phase;
  logic [23:0] s3_slope;

  logic        est_take;
  logic        desc_take;

  assign est_take = (s2_event == EVENT_FRAME || s2_event == EVENT_PILOT) && s2_est_match && s2_est_ready;
  assign desc_take = (s2_event == EVENT_FRAME) && s2_desc_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_pop <= 1'b0;
      desc_pop <= 1'b0;
      ev_est_error <= 1'b0;
      ev_tag_error <= 1'b0;
      current_valid <= 1'b0;
      s3_load <= 1'b0;
      s3_lane <= 1'b0;
    end else begin
      est_pop <= est_take;
      desc_pop <= desc_take;
      ev_est_error <= (s2_event == EVENT_FRAME || s2_event == EVENT_PILOT) && !est_take;
      ev_tag_error <= (s2_event == EVENT_FRAME) && !desc_take;
      s3_lane <= s2_lane;
      s3_load <= 1'b0;
      if (s2_event == EVENT_FRAME || s2_event == EVENT_PILOT) begin
        current_valid <= est_take;
        s3_load <= est_take;
      end else if (s2_event == EVENT_END) begin
        s3_load <= (s2_est_next && s2_est_ready) || current_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (est_take) begin
      current_data_phase <= est_data_phase;
      current_slope <= est_block_slope;
    end
    if (est_take) begin
      s3_phase <= est_block_phase;
      s3_slope <= est_block_slope;
    end else if (s2_est_next && s2_est_ready) begin
      s3_phase <= est_prev_phase;
      s3_slope <= est_prev_slope;
    end else begin
      s3_phase <= current_data_phase;
      s3_slope <= current_slope;
    end
  end

  // MODCOD and TYPE of lane 0, a lane-1 frame changes them one valid word later
  logic [7:0] word_format;
  logic [7:0] pending_format;
  logic       format_pending;
  logic [7:0] s3_format [3:11];
  logic [7:0] new_format;

  assign new_format = desc_take ? {desc_modcod, desc_type} : 8'd0;

  always_comb begin
    if (s2_event == EVENT_FRAME && !s2_lane)
      word_format = new_format;
    else if (format_pending && valid[2])
      word_format = pending_format;
    else
      word_format = s3_format[3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      format_pending <= 1'b0;
      pending_format <= 8'd0;
      for (int stage = 3; stage <= 11; stage++)
        s3_format[stage] <= 8'd0;
    end else begin
      s3_format[3] <= word_format;
      for (int stage = 4; stage <= 11; stage++)
        s3_format[stage] <= s3_format[stage - 1];
      if (s2_event == EVENT_FRAME && s2_lane) begin
        format_pending <= 1'b1;
        pending_format <= new_format;
      end else if (valid[2]) begin
        format_pending <= 1'b0;
      end
    end
  end

  // Stage 4: both possible restarts of the running phase
  logic        s4_load;
  logic        s4_lane;
  logic [9:0]  s4_phase;
  logic [23:0] s4_slope;
  logic [23:0] s4_phase_one;
  logic [23:0] s4_phase_two;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_load <= 1'b0;
      s4_lane <= 1'b0;
    end else begin
      s4_load <= s3_load;
      s4_lane <= s3_lane;
    end
  end

  always_ff @(posedge clk) begin
    s4_phase <= s3_phase[23:14];
    s4_slope <= s3_slope;
    s4_phase_one <= s3_phase + s3_slope;
    s4_phase_two <= s3_phase + {s3_slope[22:0], 1'b0};
  end

  // Stage 5: running phase and the phase of each lane
  logic [23:0] running_phase;
  logic [23:0] running_slope;

  logic [9:0]  lane0_phase;
  logic [9:0]  lane1_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_phase <= 24'd0;
      running_slope <= 24'd0;
    end else if (valid[4]) begin
      if (s4_load && !s4_lane) begin
        running_phase <= s4_phase_two;
        running_slope <= s4_slope;
      end else if (s4_load) begin
        running_phase <= s4_phase_one;
        running_slope <= s4_slope;
      end else begin
        running_phase <= running_phase + {running_slope[22:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_load && !s4_lane) begin
      lane0_phase <= s4_phase;
      lane1_phase <= s4_phase_one[23:14];
    end else if (s4_load) begin
      lane0_phase <= running_phase[23:14];
      lane1_phase <= s4_phase;
    end else begin
      lane0_phase <= running_phase[23:14];
      lane1_phase <= 10'((running_phase + running_slope) >> 14);
    end
  end

  // Stages 6 and 7: sine table
  logic signed [11:0] cos0;
  logic signed [11:0] sin0;
  logic signed [11:0] cos1;
  logic signed [11:0] sin1;

  fsync_sine u_lane0_sine (
    .clk       (clk),
    .phase     (lane0_phase),
    .cos_value (cos0),
    .sin_value (sin0)
  );

  fsync_sine u_lane1_sine (
    .clk       (clk),
    .phase     (lane1_phase),
    .cos_value (cos1),
    .sin_value (sin1)
  );

  // Stages 8 to 12: out_i = (I c + Q s + 1024) >>> 11, out_q = (Q c - I s + 1024) >>> 11
  logic [11:0] lane_i [2];
  logic [11:0] lane_q [2];
  logic [11:0] lane_cos [2];
  logic [11:0] lane_sin [2];

  assign lane_i[0] = symbols[7][11:0];
  assign lane_q[0] = symbols[7][23:12];
  assign lane_i[1] = symbols[7][35:24];
  assign lane_q[1] = symbols[7][47:36];
  assign lane_cos[0] = cos0;
  assign lane_sin[0] = sin0;
  assign lane_cos[1] = cos1;
  assign lane_sin[1] = sin1;

  logic [11:0] result_i [2];
  logic [11:0] result_q [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_turn
    fsync_rot_lane u_turn (
      .clk       (clk),
      .sample_i  (lane_i[lane]),
      .sample_q  (lane_q[lane]),
      .cos_value (lane_cos[lane]),
      .sin_value (lane_sin[lane]),
      .result_i  (result_i[lane]),
      .result_q  (result_q[lane])
    );
  end

  // Stage 12: output, data zero when not valid
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_frame <= 2'b0;
      out_pilot <= 2'b0;
      out_modcod <= 6'd0;
      out_type <= 2'd0;
      out_i0 <= 12'd0;
      out_q0 <= 12'd0;
      out_i1 <= 12'd0;
      out_q1 <= 12'd0;
    end else begin
      out_valid <= valid[11];
      out_frame <= frame[11];
      out_pilot <= pilot[11];
      out_modcod <= s3_format[11][7:2];
      out_type <= s3_format[11][1:0];
      out_i0 <= valid[11] ? result_i[0] : 12'd0;
      out_q0 <= valid[11] ? result_q[0] : 12'd0;
      out_i1 <= valid[11] ? result_i[1] : 12'd0;
      out_q1 <= valid[11] ? result_q[1] : 12'd0;
    end
  end

`ifndef SYNTHESIS
  // Every entry must be in its queue before the first word whose readiness
  // test it would pass reaches stage 2, with R of its kind. A found descriptor
  // is tested two words earlier, against the word after the read register.
  logic [10:0] push_limit;
  logic [10:0] desc_push_limit;

  assign push_limit = !est_push_header ? PILOT_READY : est_push_found ? FOUND_READY : HEADER_READY;
  assign desc_push_limit = desc_push_found ? FOUND_READY : HEADER_READY;

  always @(posedge clk) begin
    if (!rst && est_push)
      assert (!ready(est_push_last, s1_addr, push_limit));
    if (!rst && desc_push)
      assert (!ready(desc_push_last, s1_addr, desc_push_limit));
    if (!rst && desc_push && desc_push_found)
      assert (!ready(desc_push_last, next_addr, FOUND_READY));
  end

  // A found frame start always finds its descriptor at stage 2
  logic s1_found;
  logic s2_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_found <= 1'b0;
      s2_found <= 1'b0;
    end else begin
      s1_found <= rd_valid && (found_start != 2'b00);
      s2_found <= s1_found;
    end
  end

  always @(posedge clk) begin
    if (!rst && s2_found)
      assert (desc_take);
  end
`endif

endmodule

// Frequency and phase estimator. Pilot blocks are descrambled and summed from
// the write stream and their angle taken with the CORDIC, and header angles
// and frequencies come from the decoder through the flywheel. One block at a
// time then runs the tracked-frequency update (multiply, wrap, divide) and the
// entry fields, and the entry is pushed into the estimate queue of eight. A
// found frame has no flag, so we start its scrambler from the candidate's
// index and let it catch up with the stream.
module fsync_est (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [22:0] pair_index,
  input  logic        wr_valid,
  input  logic [7:0]  wr_a0,
  input  logic [7:0]  wr_b0,
  input  logic [7:0]  wr_a1,
  input  logic [7:0]  wr_b1,
  input  logic [1:0]  wr_frame,
  input  logic [1:0]  wr_pilot,
  input  logic [10:0] wr_addr,

  input  logic [17:0] scramble_x0,
  input  logic [17:0] scramble_x1,

  input  logic        candidate_start,
  input  logic [10:0] candidate_index,

  input  logic        job_valid,
  input  logic        job_push,
  input  logic        job_enqueue,
  input  logic        job_found,
  input  logic [23:0] job_index,
  input  logic [10:0] job_first,
  input  logic        job_lane,
  input  logic [10:0] job_last,
  input  logic        job_pilots,
  input  logic [15:0] job_phase,
  input  logic [23:0] job_freq,
  input  logic        queue_flush,
  input  logic        chain_restart,

  output logic        est_valid,
  output logic [10:0] est_first,
  output logic        est_lane,
  output logic [10:0] est_last,
  output logic        est_header,
  output logic        est_found,
  output logic [23:0] est_block_phase,
  output logic [23:0] est_block_slope,
  output logic [23:0] est_data_phase,
  output logic        est_has_prev,
  output logic [23:0] est_prev_phase,
  output logic [23:0] est_prev_slope,
  input  logic        est_pop,
  output logic        est_push,
  output logic [10:0] est_push_last,
  output logic        est_push_header,
  output logic        est_push_found,

  output logic [23:0] freq,
  output logic        track_ready
);

  localparam logic [17:0] Y0_STATE = 18'h3FFFF;
  localparam logic [17:0] Y1_STATE = 18'h2FAA8;

  // Stream index of the stage-1 pair, lane 0 is even
  logic [22:0] wr_index;

  always_ff @(posedge clk) begin
    wr_index <= pair_index;
  end

  // Frame position of the next lane-0 symbol, held once past the header. A
  // candidate sets it from its index one clock ahead.
  logic [10:0] position;
  logic [10:0] candidate_position;

  assign candidate_position = {pair_index[9:0], 1'b0} - candidate_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 11'd0;
    end else if (candidate_start) begin
      position <= candidate_position;
    end else if (wr_valid) begin
      if (wr_frame[0])
        position <= 11'd2;
      else if (wr_frame[1])
        position <= 11'd1;
      else if (position < 11'd2000)
        position <= position + 11'd2;
    end
  end

  // PL scrambling generators. They are loaded in the middle of the header,
  // once the settings activated by the frame flag have reached the active
  // registers, and step once per symbol from position 90. A candidate loads
  // them at position 90 while the stream is already further on, so they take
  // up to two extra steps per clock until they are level with it.
  logic [17:0] x0_state;
  logic [17:0] x1_state;
  logic [17:0] y0_state;
  logic [17:0] y1_state;
  logic        generator_load;
  logic        step_one;
  logic        step_two;
  logic [6:0]  behind;
  logic [1:0]  catch_steps;
  logic [2:0]  generator_steps;

  assign generator_load = wr_valid && (wr_frame == 2'b00) && (position[10:1] == 10'd25);
  assign step_one = wr_valid && (wr_frame == 2'b00) && (position == 11'd89);
  assign step_two = wr_valid && (wr_frame == 2'b00) && (position >= 11'd90);

  assign catch_steps = (behind > 7'd1) ? 2'd2 : {1'b0, behind[0]};
  assign generator_steps = {1'b0, catch_steps} + {1'b0, step_two, step_one};

  always_ff @(posedge clk) begin
    if (rst || generator_load)
      behind <= 7'd0;
    else if (candidate_start)
      behind <= 7'(candidate_position - 11'd90);
    else
      behind <= behind - {5'd0, catch_steps};
  end

  function automatic logic [17:0] x_step(input logic [17:0] state);
    return {state[7] ^ state[0], state[17:1]};
  endfunction

  function automatic logic [17:0] y_step(input logic [17:0] state);
    return {state[10] ^ state[7] ^ state[5] ^ state[0], state[17:1]};
  endfunction

  function automatic logic [17:0] x_steps(input logic [17:0] state, input logic [2:0] count);
    logic [17:0] stepped;
    stepped = state;
    for (int step = 0; step < 4; step++) begin
      if (3'(step) < count)
        stepped = x_step(stepped);
    end
    return stepped;
  endfunction

  function automatic logic [17:0] y_steps(input logic [17:0] state, input logic [2:0] count);
    logic [17:0] stepped;
    stepped = state;
    for (int step = 0; step < 4; step++) begin
      if (3'(step) < count)
        stepped = y_step(stepped);
    end
    return stepped;
  endfunction

  always_ff @(posedge clk) begin
    if (generator_load || candidate_start) begin
      x0_state <= scramble_x0;
      x1_state <= scramble_x1;
      y0_state <= Y0_STATE;
      y1_state <= Y1_STATE;
    end else begin
      x0_state <= x_steps(x0_state, generator_steps);
      x1_state <= x_steps(x1_state, generator_steps);
      y0_state <= y_steps(y0_state, generator_steps);
      y1_state <= y_steps(y1_state, generator_steps);
    end
  end

  // Quarter turns of each lane, R = 2 z(i + 131072) + z(i)
  logic [1:0] turns0;
  logic [1:0] turns1;

  always_comb begin
    if (step_one) begin
      turns0 = 2'd0;
      turns1 = {x1_state[0] ^ y1_state[0], x0_state[0] ^ y0_state[0]};
    end else begin
      turns0 = {x1_state[0] ^ y1_state[0], x0_state[0] ^ y0_state[0]};
      turns1 = {x1_state[1] ^ y1_state[1], x0_state[1] ^ y0_state[1]};
    end
  end

  // Pilot block bookkeeping on the write stage, the sum follows three stages later
  logic [5:0]  front_count;
  logic [5:0]  front_total;
  logic        block_first_pair;
  logic        block_last_pair;
  logic [10:0] block_first;
  logic        block_lane;
  logic [10:0] block_last;
  logic [23:0] block_index;

  assign front_total = front_count + {5'd0, wr_pilot[0]} + {5'd0, wr_pilot[1]};
  assign block_first_pair = wr_valid && (wr_pilot != 2'b00) && (front_count == 6'd0);
  assign block_last_pair = wr_valid && (wr_pilot != 2'b00) && (front_total == 6'd36);

  always_ff @(posedge clk) begin
    if (rst)
      front_count <= 6'd0;
    else if (block_last_pair)
      front_count <= 6'd0;
    else if (wr_valid)
      front_count <= front_total;
  end

  always_ff @(posedge clk) begin
    if (block_first_pair) begin
      block_first <= wr_addr;
      block_lane <= !wr_pilot[0];
      block_index <= {wr_index, !wr_pilot[0]};
    end
    if (block_last_pair)
      block_last <= wr_addr;
  end

  // Modulation removal, v = (a + b, b - a)
  logic [1:0]  s1_pilot;
  logic [1:0]  s1_marks;
  logic [1:0]  s1_turns0;
  logic [1:0]  s1_turns1;
  logic [8:0]  s1_v0_re;
  logic [8:0]  s1_v0_im;
  logic [8:0]  s1_v1_re;
  logic [8:0]  s1_v1_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_pilot <= 2'b0;
      s1_marks <= 2'b0;
    end else begin
      s1_pilot <= wr_valid ? wr_pilot : 2'b00;
      s1_marks <= {block_last_pair, block_first_pair};
    end
  end

  always_ff @(posedge clk) begin
    s1_turns0 <= turns0;
    s1_turns1 <= turns1;
    s1_v0_re <= {wr_a0[7], wr_a0} + {wr_b0[7], wr_b0};
    s1_v0_im <= {wr_b0[7], wr_b0} - {wr_a0[7], wr_a0};
    s1_v1_re <= {wr_a1[7], wr_a1} + {wr_b1[7], wr_b1};
    s1_v1_im <= {wr_b1[7], wr_b1} - {wr_a1[7], wr_a1};
  end

  // x = v (-j)^R, zero for symbols that are not pilots
  function automatic logic [19:0] rotate(input logic [8:0] re, input logic [8:0] im, input logic [1:0] turns);
    logic [9:0] wide_re;
    logic [9:0] wide_im;
    wide_re = {re[8], re};
    wide_im = {im[8], im};
    case (turns)
      2'd0: return {wide_im, wide_re};
      2'd1: return {-wide_re, wide_im};
      2'd2: return {-wide_im, -wide_re};
      default: return {wide_re, -wide_im};
    endcase
  endfunction

  logic [1:0]  s2_marks;
  logic [19:0] s2_x0;
  logic [19:0] s2_x1;

  always_ff @(posedge clk) begin
    if (rst)
      s2_marks <= 2'b0;
    else
      s2_marks <= s1_marks;
  end

  always_ff @(posedge clk) begin
    s2_x0 <= s1_pilot[0] ? rotate(s1_v0_re, s1_v0_im, s1_turns0) : 20'd0;
    s2_x1 <= s1_pilot[1] ? rotate(s1_v1_re, s1_v1_im, s1_turns1) : 20'd0;
  end

  // Pair sum
  logic [1:0]  s3_marks;
  logic [10:0] s3_sum_re;
  logic [10:0] s3_sum_im;

  always_ff @(posedge clk) begin
    if (rst)
      s3_marks <= 2'b0;
    else
      s3_marks <= s2_marks;
  end

  always_ff @(posedge clk) begin
    s3_sum_re <= {s2_x0[9], s2_x0[9:0]} + {s2_x1[9], s2_x1[9:0]};
    s3_sum_im <= {s2_x0[19], s2_x0[19:10]} + {s2_x1[19], s2_x1[19:10]};
  end

  // Block sum over the 36 pilot symbols
  logic [15:0] sum_re;
  logic [15:0] sum_im;
  logic        block_done;

  always_ff @(posedge clk) begin
    if (rst)
      block_done <= 1'b0;
    else
      block_done <= s3_marks[1];
  end

  always_ff @(posedge clk) begin
    if (s3_marks[0]) begin
      sum_re <= {{5{s3_sum_re[10]}}, s3_sum_re};
      sum_im <= {{5{s3_sum_im[10]}}, s3_sum_im};
    end else begin
      sum_re <= sum_re + {{5{s3_sum_re[10]}}, s3_sum_re};
      sum_im <= sum_im + {{5{s3_sum_im[10]}}, s3_sum_im};
    end
  end

  // Block angle
  logic        cordic_done;
  logic [15:0] cordic_angle;

  fsync_cordic u_cordic (
    .clk   (clk),
    .rst   (rst),
    .start (block_done),
    .x_in  ({{8{sum_re[15]}}, sum_re}),
    .y_in  ({{8{sum_im[15]}}, sum_im}),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  // Pending jobs. The sources hold their values until their next block, long
  // after the engine is done, so only the requests are kept here.
  logic pilot_busy;
  logic pilot_pending;
  logic header_pending;
  logic take_pilot;
  logic take_header;

  always_ff @(posedge clk) begin
    if (rst)
      pilot_busy <= 1'b0;
    else if (block_first_pair)
      pilot_busy <= 1'b1;
    else if (cordic_done)
      pilot_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_pending <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      if (cordic_done)
        pilot_pending <= 1'b1;
      else if (take_pilot)
        pilot_pending <= 1'b0;
      if (job_valid && job_push)
        header_pending <= 1'b1;
      else if (take_header)
        header_pending <= 1'b0;
    end
  end

  // Block engine
  typedef enum logic [3:0] {
    ENGINE_IDLE,
    ENGINE_SPACING,
    ENGINE_DELTA,
    ENGINE_BRANCH,
    ENGINE_MULTIPLY,
    ENGINE_DIFFERENCE,
    ENGINE_MAGNITUDE,
    ENGINE_DIVIDE,
    ENGINE_QUOTIENT,
    ENGINE_UPDATE,
    ENGINE_PRODUCT,
    ENGINE_SCALE,
    ENGINE_FIELDS,
    ENGINE_PHASES,
    ENGINE_PUSH
  } engine_state_t;

  engine_state_t engine_state;

  assign take_pilot = (engine_state == ENGINE_IDLE) && pilot_pending;
  assign take_header = (engine_state == ENGINE_IDLE) && header_pending && !pilot_pending;

  // F is final once no block is summed, waits or runs in the engine
  assign track_ready = !pilot_busy && !pilot_pending && !header_pending && (engine_state == ENGINE_IDLE);

  // Current block
  logic        block_header;
  logic        block_found;
  logic [15:0] block_phi;
  logic [23:0] block_fb;
  logic [23:0] block_start;
  logic [10:0] entry_first;
  logic        entry_lane;
  logic [10:0] entry_last;
  logic        block_pilots;

  // Chain state
  logic        chain_valid;
  logic        previous_header;
  logic        previous_pilots;
  logic [23:0] previous_start;
  logic [15:0] previous_phi;
  logic [23:0] tracked;

  // Working registers
  logic [23:0] spacing;
  logic [23:0] delta_length;
  logic        first_block;
  logic        near;
  logic [23:0] multiplicand;
  logic [10:0] multiplier;
  logic [23:0] product;
  logic [23:0] phase_step;
  logic [23:0] difference;
  logic [23:0] dividend;
  logic        negative;
  logic [10:0] remainder;
  logic [23:0] quotient;
  logic [4:0]  divide_count;
  logic [23:0] slope_prev;
  logic [24:0] tracked_part0;
  logic [24:0] tracked_part1;
  logic [24:0] slope_part0;
  logic [24:0] slope_part1;
  logic [24:0] tracked_scaled;
  logic [24:0] slope_scaled;

  logic [23:0] field_block_phase;
  logic [23:0] field_data_phase;
  logic [23:0] field_prev_phase;
  logic        field_has_prev;

  logic [11:0] remainder_shift;
  logic signed [24:0] fb_difference;
  logic [23:0] fb_step;

  assign remainder_shift = {remainder, dividend[23]};
  assign fb_difference = {block_fb[23], block_fb} - {tracked[23], tracked};

  // (f_b - F) >>> 2, ready for the branch state
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_DELTA)
      fb_step <= 24'(fb_difference >>> 2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_state <= ENGINE_IDLE;
      chain_valid <= 1'b0;
      tracked <= 24'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (take_pilot || take_header)
            engine_state <= ENGINE_SPACING;
        end
        ENGINE_SPACING: begin
          engine_state <= ENGINE_DELTA;
        end
        ENGINE_DELTA: begin
          engine_state <= ENGINE_BRANCH;
        end
        ENGINE_BRANCH: begin
          if (first_block) begin
            tracked <= block_fb;
            engine_state <= ENGINE_PRODUCT;
          end else if (near) begin
            engine_state <= ENGINE_MULTIPLY;
          end else begin
            tracked <= tracked + fb_step;
            engine_state <= ENGINE_PRODUCT;
          end
        end
        ENGINE_MULTIPLY: begin
          if (multiplier == 11'd0)
            engine_state <= ENGINE_DIFFERENCE;
        end
        ENGINE_DIFFERENCE: begin
          engine_state <= ENGINE_MAGNITUDE;
        end
        ENGINE_MAGNITUDE: begin
          engine_state <= ENGINE_DIVIDE;
        end
        ENGINE_DIVIDE: begin
          if (divide_count == 5'd23)
            engine_state <= ENGINE_QUOTIENT;
        end
        ENGINE_QUOTIENT: begin
          engine_state <= ENGINE_UPDATE;
        end
        ENGINE_UPDATE: begin
          tracked <= tracked + {{2{quotient[23]}}, quotient[23:2]};
          engine_state <= ENGINE_PRODUCT;
        end
        ENGINE_PRODUCT: begin
          engine_state <= ENGINE_SCALE;
        end
        ENGINE_SCALE: begin
          engine_state <= ENGINE_FIELDS;
        end
        ENGINE_FIELDS: begin
          engine_state <= ENGINE_PHASES;
        end
        ENGINE_PHASES: begin
          engine_state <= ENGINE_PUSH;
        end
        default: begin
          chain_valid <= 1'b1;
          engine_state <= ENGINE_IDLE;
        end
      endcase
      if (chain_restart)
        chain_valid <= 1'b0;
    end
  end

  // Block selection
  always_ff @(posedge clk) begin
    if (take_pilot)
      block_header <= 1'b0;
    else if (take_header)
      block_header <= 1'b1;
  end

  assign block_phi = block_header ? job_phase : cordic_angle;
  assign block_fb = block_header ? job_freq : 24'd0;
  assign block_start = block_header ? job_index : block_index;
  assign entry_first = block_header ? job_first : block_first;
  assign entry_lane = block_header ? job_lane : block_lane;
  assign entry_last = block_header ? job_last : block_last;
  assign block_pilots = block_header ? job_pilots : 1'b1;
  assign block_found = block_header && job_found;

  // Anchor distance, 27 = (90 - 36) / 2 between a header and a pilot block
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_SPACING) begin
      spacing <= block_start - previous_start;
      first_block <= !chain_valid;
    end
    if (engine_state == ENGINE_DELTA) begin
      if (block_header && !previous_header)
        delta_length <= spacing + 24'd27;
      else if (!block_header && previous_header)
        delta_length <= spacing - 24'd27;
      else
        delta_length <= spacing;
    end
  end

  assign near = (delta_length[23:11] == 13'd0);

  // F Delta, low 24 bits
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_BRANCH) begin
      multiplicand <= tracked;
      multiplier <= delta_length[10:0];
      product <= 24'd0;
    end else if (engine_state == ENGINE_MULTIPLY) begin
      if (multiplier[0])
        product <= product + multiplicand;
      multiplicand <= multiplicand << 1;
      multiplier <= multiplier >> 1;
    end
  end

  // delta = wrap24(phi_b << 8 - phi_prev << 8 - F Delta)
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_BRANCH)
      phase_step <= {block_phi - previous_phi, 8'd0};
    if (engine_state == ENGINE_DIFFERENCE)
      difference <= phase_step - product;
  end

  // q = delta / Delta, truncated towards zero
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_MAGNITUDE) begin
      negative <= difference[23];
      dividend <= difference[23] ? -difference : difference;
      remainder <= 11'd0;
      divide_count <= 5'd0;
    end else if (engine_state == ENGINE_DIVIDE) begin
      dividend <= {dividend[22:0], 1'b0};
      divide_count <= divide_count + 5'd1;
      if (remainder_shift >= {1'b0, delta_length[10:0]}) begin
        remainder <= 11'(remainder_shift - {1'b0, delta_length[10:0]});
        quotient <= {quotient[22:0], 1'b1};
      end else begin
        remainder <= remainder_shift[10:0];
        quotient <= {quotient[22:0], 1'b0};
      end
    end else if (engine_state == ENGINE_QUOTIENT) begin
      if (negative)
        quotient <= -quotient;
    end
  end

  // slope_prev = F + q, with F before its update
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_UPDATE)
      slope_prev <= tracked + quotient;
  end

  // F (N -/+ 1) and slope_prev (N_prev + 1), kept modulo 2^25 because only
  // bits 24:1 of each product reach a 24-bit field. The field registers hold
  // the halved products first and the phases one state later.
  logic [24:0] tracked_wide;
  logic [24:0] slope_wide;

  assign tracked_wide = {tracked[23], tracked};
  assign slope_wide = {slope_prev[23], slope_prev};

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_PRODUCT) begin
      if (block_header) begin
        tracked_part0 <= (tracked_wide << 6) + (tracked_wide << 4);
        tracked_part1 <= (tracked_wide << 3) + (tracked_wide << 1);
      end else begin
        tracked_part0 <= (tracked_wide << 5) + (tracked_wide << 2);
        tracked_part1 <= 25'd0;
      end
      if (previous_header) begin
        slope_part0 <= (slope_wide << 6) + (slope_wide << 4);
        slope_part1 <= (slope_wide << 3) + (slope_wide << 1);
      end else begin
        slope_part0 <= (slope_wide << 5) + (slope_wide << 2);
        slope_part1 <= 25'd0;
      end
    end
    if (engine_state == ENGINE_SCALE) begin
      tracked_scaled <= tracked_part0 + tracked_part1;
      slope_scaled <= slope_part0 + slope_part1;
    end
    if (engine_state == ENGINE_FIELDS) begin
      field_block_phase <= 24'((tracked_scaled - tracked_wide) >> 1);
      field_data_phase <= 24'((tracked_scaled + tracked_wide) >> 1);
      field_prev_phase <= 24'((slope_scaled + slope_wide) >> 1);
      field_has_prev <= !first_block && near && (!previous_header || previous_pilots);
    end
    if (engine_state == ENGINE_PHASES) begin
      field_block_phase <= {block_phi, 8'd0} - field_block_phase;
      field_data_phase <= {block_phi, 8'd0} + field_data_phase;
      field_prev_phase <= {previous_phi, 8'd0} + field_prev_phase;
    end
  end

  // Chain state for the next block
  always_ff @(posedge clk) begin
    if (rst) begin
      previous_header <= 1'b0;
      previous_pilots <= 1'b0;
      previous_start <= 24'd0;
      previous_phi <= 16'd0;
    end else if (engine_state == ENGINE_PUSH) begin
      previous_header <= block_header;
      previous_pilots <= block_pilots;
      previous_start <= block_start;
      previous_phi <= block_phi;
    end
  end

  assign freq = tracked;

  // Estimate queue, front entry in slot 0
  localparam int QUEUE_DEPTH = 8;

  logic [3:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [3:0]  queue_fill;

  assign queue_pop = est_pop && (queue_count != 4'd0);
  // A slow header still joins the chain but gets no entry
  assign queue_push = (engine_state == ENGINE_PUSH) && (!block_header || job_enqueue)
                      && (queue_count < 4'(QUEUE_DEPTH) || queue_pop);
  assign queue_fill = queue_pop ? queue_count - 4'd1 : queue_count;

  always_ff @(posedge clk) begin
    if (rst || queue_flush)
      queue_count <= 4'd0;
    else
      queue_count <= queue_fill + {3'd0, queue_push};
  end

  localparam int ENTRY_BITS = 146;

  logic [ENTRY_BITS-1:0] new_entry;
  logic [ENTRY_BITS-1:0] queue_entry [QUEUE_DEPTH];

  assign new_entry = {
    entry_first,
    entry_lane,
    entry_last,
    block_header,
    block_found,
    field_block_phase,
    tracked,
    field_data_phase,
    field_has_prev,
    field_prev_phase,
    slope_prev
  };

  // Each slot is clocked only when it takes a new entry or shifts
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic                  slot_new;
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] slot_entry;

    assign slot_new = queue_push && (4'(slot) == queue_fill);

    if (slot < QUEUE_DEPTH - 1) begin : g_shift
      fsync_icg u_slot_icg (
        .clk      (clk),
        .enable   (slot_new || queue_pop),
        .in_reset (rst),
        .scan_en  (scan_en),
        .gclk     (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_entry <= slot_new ? new_entry : queue_entry[slot + 1];
      end
    end else begin : g_last
      fsync_icg u_slot_icg (
        .clk      (clk),
        .enable   (slot_new),
        .in_reset (rst),
        .scan_en  (scan_en),
        .gclk     (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_entry <= new_entry;
      end
    end

    assign queue_entry[slot] = slot_entry;
  end

  assign est_push = queue_push;
  assign est_push_last = entry_last;
  assign est_push_header = block_header;
  assign est_push_found = block_found;

  assign est_valid = (queue_count != 4'd0);
  assign {
    est_first,
    est_lane,
    est_last,
    est_header,
    est_found,
    est_block_phase,
    est_block_slope,
    est_data_phase,
    est_has_prev,
    est_prev_phase,
    est_prev_slope
  } = queue_entry[0];

`ifndef SYNTHESIS
  // A candidate starts past its header and close enough for the catch-up count
  always @(posedge clk) begin
    if (!rst && candidate_start)
      assert (candidate_position >= 11'd90 && candidate_position < 11'd218);
  end
`endif

endmodule

// Flywheel. Without a prediction it has correlator candidates decoded, subject
// to the 1,024-symbol spacing rule, and a found header with a loaded length
// predicts the next frame start. There it writes the frame flag, has the header
// decoded and scores it for the lock and unlock counts. Every predicted or found
// header with a loaded length gets its pilot flags, a descriptor and an
// estimator job, and we take a found header's write addresses from a short
// history of the pairs the correlator reported.
module fsync_fly (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid_q,
  input  logic [23:0] stream_index,

  input  logic        corr_valid,
  input  logic [23:0] corr_index,
  input  logic [1:0]  corr_pass,
  input  logic [15:0] corr_c1_l0_re,
  input  logic [15:0] corr_c1_l0_im,
  input  logic [15:0] corr_c1_l1_re,
  input  logic [15:0] corr_c1_l1_im,
  input  logic [15:0] corr_p_l0_re,
  input  logic [15:0] corr_p_l0_im,
  input  logic [15:0] corr_p_l1_re,
  input  logic [15:0] corr_p_l1_im,
  input  logic        cand_valid,
  input  logic [23:0] cand_index,
  input  logic [15:0] cand_c1_re,
  input  logic [15:0] cand_c1_im,
  input  logic [15:0] cand_p_re,
  input  logic [15:0] cand_p_im,

  input  logic        hdr_busy,
  input  logic        hdr_done,
  input  logic [5:0]  hdr_modcod,
  input  logic [1:0]  hdr_ptype,
  input  logic [15:0] hdr_phase,
  input  logic [23:0] hdr_freq,

  output logic        freeze_arm,
  output logic [23:0] freeze_index,
  output logic        hdr_start,
  output logic [23:0] hdr_start_index,
  output logic [15:0] hdr_start_c1_re,
  output logic [15:0] hdr_start_c1_im,
  output logic [15:0] hdr_start_p_re,
  output logic [15:0] hdr_start_p_im,
  output logic        hdr_start_predicted,

  input  logic [3:0]  lock_count,
  input  logic [3:0]  unlock_count,
  output logic [6:0]  len_index,
  input  logic [8:0]  len_slots,
  output logic        apply,

  input  logic [10:0] wr_addr,
  output logic [1:0]  wr_frame,
  output logic [1:0]  wr_pilot,

  output logic        desc_valid,
  output logic [5:0]  desc_modcod,
  output logic [1:0]  desc_type,
  output logic        desc_found,
  output logic [10:0] desc_addr,
  output logic        desc_lane,
  output logic [10:0] desc_last,
  input  logic        desc_pop,
  output logic        desc_push,
  output logic [10:0] desc_push_last,
  output logic        desc_push_found,

  output logic        job_valid,
  output logic        job_push,
  output logic        job_enqueue,
  output logic        job_found,
  output logic [23:0] job_index,
  output logic [10:0] job_first,
  output logic        job_lane,
  output logic [10:0] job_last,
  output logic        job_pilots,
  output logic [15:0] job_phase,
  output logic [23:0] job_freq,
  output logic        flush_request,
  output logic [10:0] flush_addr,
  input  logic        queue_flush,
  output logic        chain_restart,

  output logic        stat_locked,
  output logic        stat_pred,
  output logic [3:0]  stat_hits,
  output logic [3:0]  stat_misses,
  output logic        ev_header,
  output logic        ev_miss
);

  localparam logic [15:0] FIRST_PILOT = 16'd1530;
  localparam logic [15:0] PILOT_PERIOD = 16'd1476;

  typedef enum logic [2:0] {
    RESULT_IDLE,
    RESULT_LOOKUP,
    RESULT_SLOTS,
    RESULT_PARTS,
    RESULT_SUM,
    RESULT_LENGTH,
    RESULT_DECIDE
  } result_state_t;

  // Prediction and lock state
  logic        predicted;
  logic        flag_pending;
  logic        header_pending;
  logic        locked;
  logic [3:0]  hits;
  logic [3:0]  misses;
  logic [23:0] predicted_index;
  logic [23:0] target_index;

  // Decoder bookkeeping
  logic        decoding;
  logic        decode_predicted;
  logic        header_pass;
  logic [23:0] last_index;

  // Decode result
  result_state_t result_state;
  logic [5:0]  result_modcod;
  logic [1:0]  result_type;
  logic [15:0] result_phase;
  logic [23:0] result_freq;
  logic [8:0]  slots;
  logic        loaded;
  logic        pilots;
  logic [4:0]  pilot_blocks;
  logic [15:0] length_part0;
  logic [15:0] length_part1;
  logic [15:0] length_part2;
  logic [15:0] length_sum;
  logic [15:0] frame_length;

  // Frame tracker of the last flagged or found frame
  logic        tracking;
  logic        track_lane;
  logic [15:0] track_position;
  logic        pilot_enable;
  logic [4:0]  blocks_left;
  logic [4:0]  pairs_left;
  logic [15:0] block_start;
  logic        previous_pilot;
  logic        last_marker;
  logic [10:0] frame_first;
  logic        frame_lane;
  logic [10:0] frame_last;
  logic        found_slow;
  logic [10:0] header_span;
  logic        header_slow;

  // Effective counts, 0 reads as 1
  logic [3:0] lock_target;
  logic [3:0] unlock_target;

  assign lock_target = (lock_count == 4'd0) ? 4'd1 : lock_count;
  assign unlock_target = (unlock_count == 4'd0) ? 4'd1 : unlock_count;

  // Candidate spacing rule. The 24-bit distance wraps, so a flag set once a
  // reported pair lies 2^23 symbols past the last decode start lets every
  // later candidate through until the next decode starts.
  logic [23:0] candidate_distance;
  // Bits 22 to 16 of the pair distance are not needed
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0] pair_distance;
  // verilator lint_on UNUSEDSIGNAL
  logic        decode_far;
  logic        candidate_spaced;
  logic        candidate_take;

  assign candidate_distance = cand_index - last_index;
  assign pair_distance = corr_index - last_index;
  assign candidate_spaced = decode_far || ((candidate_distance >= 24'd1024) && (candidate_distance <= 24'h800000));
  assign candidate_take = cand_valid && !predicted && !decoding && !hdr_busy && candidate_spaced;

  // Predicted header reaches the flywheel, and the decode of a candidate
  // starts one clock after its take
  logic predicted_take;
  logic found_take;

  assign predicted_take = header_pending && !decoding && corr_valid && (corr_index == target_index);
  assign found_take = hdr_start && !hdr_start_predicted;

  // Frame flag on the pair in the input register
  logic flag_now;

  assign flag_now = flag_pending && in_valid_q && ({predicted_index[23:1], 1'b0} == stream_index);

  // Write stamps of the pairs the correlator reports. Its output trails the
  // input register by ten clocks, so a reported pair was written nine clocks
  // before the current stage-1 address. Bit 11 counts address wraps, so a
  // header span of up to 4,095 clocks is measured exactly.
  localparam logic [11:0] CORR_DELAY = 12'd9;

  logic        stamp_wrap;
  logic [11:0] corr_stamp;

  always_ff @(posedge clk) begin
    if (rst)
      stamp_wrap <= 1'b0;
    else if (wr_addr == 11'd2047)
      stamp_wrap <= !stamp_wrap;
  end

  assign corr_stamp = {stamp_wrap, wr_addr} - CORR_DELAY;

  // Stamp history, newest pair in entry 0. A candidate leaves the peak tracker
  // 1 to 15 reported pairs after its last pair and is read one clock later,
  // so its last pair lies 1 to 16 entries back and its first pair 44 or 45
  // further. Candidates are taken only without a prediction, so the history
  // stops while one is held.
  localparam int HISTORY = 62;

  logic        history_enable;
  logic        history_clk;
  logic [11:0] history [HISTORY];
  logic [5:0]  history_pair;

  assign history_enable = corr_valid && !predicted;

  fsync_icg u_history_icg (
    .clk      (clk),
    .enable   (history_enable),
    .in_reset (rst),
    .scan_en  (scan_en),
    .gclk     (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= corr_stamp;
    for (int entry = 1; entry < HISTORY; entry++)
      history[entry] <= history[entry - 1];
    history_pair <= corr_index[6:1];
  end

  // History entries written since the last two address wraps. An older entry
  // is more than 2,048 clocks old, where its 12-bit stamp may alias, and a
  // candidate whose first pair is that old is late whatever the stamps say.
  logic [5:0] entries_wrap1;
  logic [5:0] entries_wrap2;

  always_ff @(posedge clk) begin
    if (rst) begin
      entries_wrap1 <= 6'd0;
      entries_wrap2 <= 6'd0;
    end else if (wr_addr == 11'd2047) begin
      entries_wrap1 <= {5'd0, history_enable};
      entries_wrap2 <= (entries_wrap1 == 6'd63) ? entries_wrap1 : entries_wrap1 + {5'd0, history_enable};
    end else if (history_enable) begin
      entries_wrap1 <= (entries_wrap1 == 6'd63) ? entries_wrap1 : entries_wrap1 + 6'd1;
      entries_wrap2 <= (entries_wrap2 == 6'd63) ? entries_wrap2 : entries_wrap2 + 6'd1;
    end
  end

  // First and last pair of the candidate being started, pairs u >> 1 and
  // (u + 89) >> 1 of its first stream index u
  logic [5:0]  last_distance;
  logic [3:0]  last_tap;
  logic [5:0]  first_entry;
  logic [11:0] first_choices [16];
  logic [11:0] last_choices [16];
  logic [11:0] first_stamp;
  logic [11:0] last_stamp;

  assign last_distance = history_pair - hdr_start_index[6:1] - 6'd44 - {5'd0, hdr_start_index[0]};
  assign last_tap = 4'(last_distance - 6'd1);
  assign first_entry = 6'd45 + {2'd0, last_tap} + {5'd0, hdr_start_index[0]};

  for (genvar tap = 0; tap < 16; tap++) begin : g_taps
    assign first_choices[tap] = hdr_start_index[0] ? history[tap + 46] : history[tap + 45];
    assign last_choices[tap] = history[tap + 1];
  end

  assign first_stamp = first_choices[last_tap];
  assign last_stamp = last_choices[last_tap];

  // Frame position of the input register pair for a found frame
  logic [15:0] next_stream;
  logic [15:0] found_position;

  assign next_stream = in_valid_q ? stream_index[15:0] + 16'd2 : stream_index[15:0];
  assign found_position = next_stream - {hdr_start_index[15:1], 1'b0};

  // Pilot flags of the tracked frame
  logic block_begin;
  logic frame_lane_pilot;

  assign block_begin = pilot_enable && (blocks_left != 5'd0) && (pairs_left == 5'd0) && (track_position == block_start);
  assign frame_lane_pilot = tracking && (block_begin || (pairs_left != 5'd0));

  // Outcome of a predicted header
  logic hit;
  logic miss_count_reached;
  logic drop;
  logic counts_clear;

  assign hit = header_pass && loaded;
  assign miss_count_reached = locked && (({1'b0, misses} + 5'd1) >= {1'b0, unlock_target});
  assign drop = !loaded || (!header_pass && (!locked || miss_count_reached));
  assign counts_clear = !hit && (!locked || miss_count_reached);

  // Outcome of any decode
  logic decide_now;
  logic frame_kept;
  logic frame_slow;

  assign decide_now = (result_state == RESULT_DECIDE);
  assign frame_kept = decode_predicted ? !drop : loaded;
  assign frame_slow = decode_predicted ? header_slow : found_slow;

  // Write stage 1 flags
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_frame <= 2'b00;
      wr_pilot <= 2'b00;
      last_marker <= 1'b0;
    end else begin
      wr_frame <= 2'b00;
      wr_pilot <= 2'b00;
      last_marker <= 1'b0;
      if (flag_now) begin
        wr_frame <= predicted_index[0] ? 2'b10 : 2'b01;
      end else if (in_valid_q && tracking) begin
        if (track_lane)
          wr_pilot <= {frame_lane_pilot, previous_pilot};
        else
          wr_pilot <= {frame_lane_pilot, frame_lane_pilot};
        last_marker <= track_lane ? (track_position == 16'd90) : (track_position == 16'd88);
      end
    end
  end

  // Frame tracker, started by a frame flag or by a candidate that may turn
  // out to be a found header
  always_ff @(posedge clk) begin
    if (rst) begin
      tracking <= 1'b0;
      track_lane <= 1'b0;
      track_position <= 16'd0;
      pilot_enable <= 1'b0;
      blocks_left <= 5'd0;
      pairs_left <= 5'd0;
      block_start <= FIRST_PILOT;
      previous_pilot <= 1'b0;
    end else begin
      if (flag_now || found_take) begin
        tracking <= 1'b1;
        track_lane <= flag_now ? predicted_index[0] : hdr_start_index[0];
        track_position <= flag_now ? 16'd2 : found_position;
        pilot_enable <= 1'b0;
        blocks_left <= 5'd0;
        pairs_left <= 5'd0;
        block_start <= FIRST_PILOT;
        previous_pilot <= 1'b0;
      end else if (in_valid_q && tracking) begin
        track_position <= track_position + 16'd2;
        previous_pilot <= frame_lane_pilot;
        if (block_begin) begin
          pairs_left <= 5'd17;
          blocks_left <= blocks_left - 5'd1;
          block_start <= block_start + PILOT_PERIOD;
        end else if (pairs_left != 5'd0) begin
          pairs_left <= pairs_left - 5'd1;
        end
      end
      if (decide_now && frame_kept && pilots) begin
        pilot_enable <= 1'b1;
        blocks_left <= pilot_blocks;
      end
    end
  end

  // Write addresses of the frame's first symbol and of the header's last
  // symbol, from the write stage for a flagged frame and from the history
  // for a candidate
  always_ff @(posedge clk) begin
    if (wr_frame != 2'b00) begin
      frame_first <= wr_addr;
      frame_lane <= wr_frame[1];
    end else if (found_take) begin
      frame_first <= first_stamp[10:0];
      frame_lane <= hdr_start_index[0];
    end
    if (last_marker)
      frame_last <= wr_addr;
    else if (found_take)
      frame_last <= last_stamp[10:0];
  end

  // A found header is queued only if its last pair was written at most 1,024
  // clocks after its first and its candidate's pair at most 640 clocks after
  // its last. The candidate's pair was written 11 clocks before the take.
  localparam logic [11:0] TAKE_DELAY = 12'd11;

  logic [11:0] candidate_stamp;

  assign candidate_stamp = {stamp_wrap, wr_addr} - TAKE_DELAY;

  always_ff @(posedge clk) begin
    if (found_take)
      found_slow <= (first_entry >= entries_wrap2) || ((last_stamp - first_stamp) > 12'd1024)
                    || ((candidate_stamp - last_stamp) > 12'd640);
  end

  // A flagged header that spans more than 1,664 clocks from its flag to its
  // last symbol could never pass its own readiness test, so nothing of it is
  // queued.
  always_ff @(posedge clk) begin
    if (rst) begin
      header_span <= 11'd0;
      header_slow <= 1'b0;
    end else begin
      if (wr_frame != 2'b00)
        header_span <= 11'd1;
      else if (header_span != 11'd2047)
        header_span <= header_span + 11'd1;
      if (last_marker)
        header_slow <= (header_span > 11'd1664);
    end
  end

  // Decoder start
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_start <= 1'b0;
      hdr_start_predicted <= 1'b0;
      decoding <= 1'b0;
      decode_predicted <= 1'b0;
      header_pass <= 1'b0;
      last_index <= 24'd0;
      decode_far <= 1'b0;
    end else begin
      hdr_start <= 1'b0;
      if (corr_valid && pair_distance[23])
        decode_far <= 1'b1;
      if (predicted_take) begin
        hdr_start <= 1'b1;
        hdr_start_predicted <= 1'b1;
        decoding <= 1'b1;
        decode_predicted <= 1'b1;
        header_pass <= predicted_index[0] ? corr_pass[1] : corr_pass[0];
        last_index <= predicted_index;
        decode_far <= 1'b0;
      end else if (candidate_take) begin
        hdr_start <= 1'b1;
        hdr_start_predicted <= 1'b0;
        decoding <= 1'b1;
        decode_predicted <= 1'b0;
        last_index <= cand_index;
        decode_far <= 1'b0;
      end else if (decide_now) begin
        decoding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (predicted_take) begin
      hdr_start_index <= predicted_index;
      hdr_start_c1_re <= predicted_index[0] ? corr_c1_l1_re : corr_c1_l0_re;
      hdr_start_c1_im <= predicted_index[0] ? corr_c1_l1_im : corr_c1_l0_im;
      hdr_start_p_re <= predicted_index[0] ? corr_p_l1_re : corr_p_l0_re;
      hdr_start_p_im <= predicted_index[0] ? corr_p_l1_im : corr_p_l0_im;
    end else if (candidate_take) begin
      hdr_start_index <= cand_index;
      hdr_start_c1_re <= cand_c1_re;
      hdr_start_c1_im <= cand_c1_im;
      hdr_start_p_re <= cand_p_re;
      hdr_start_p_im <= cand_p_im;
    end
  end

  // Decode result: length table lookup and frame length
  always_ff @(posedge clk) begin
    if (rst) begin
      result_state <= RESULT_IDLE;
    end else begin
      case (result_state)
        RESULT_IDLE: begin
          if (hdr_done && decoding)
            result_state <= RESULT_LOOKUP;
        end
        RESULT_LOOKUP: result_state <= RESULT_SLOTS;
        RESULT_SLOTS:  result_state <= RESULT_PARTS;
        RESULT_PARTS:  result_state <= RESULT_SUM;
        RESULT_SUM:    result_state <= RESULT_LENGTH;
        RESULT_LENGTH: result_state <= RESULT_DECIDE;
        default:       result_state <= RESULT_IDLE;
      endcase
    end
  end

  // Index 64 b0 + 2 MODCOD + b6, with b0 in bit 5 of the decoded MODCOD
  always_ff @(posedge clk) begin
    if (result_state == RESULT_IDLE && hdr_done && decoding) begin
      result_modcod <= hdr_modcod;
      result_type <= hdr_ptype;
      result_phase <= hdr_phase;
      result_freq <= hdr_freq;
      len_index <= {hdr_modcod, hdr_ptype[1]};
    end
    if (result_state == RESULT_SLOTS) begin
      slots <= len_slots;
      loaded <= (len_slots != 9'd0);
      pilots <= result_type[0] && (result_modcod != 6'd0);
    end
    if (result_state == RESULT_PARTS) begin
      pilot_blocks <= pilots ? 5'((slots - 9'd1) >> 4) : 5'd0;
      length_part0 <= ({7'd0, slots} << 6) + ({7'd0, slots} << 4);
      length_part1 <= ({7'd0, slots} << 3) + ({7'd0, slots} << 1) + 16'd90;
    end
    if (result_state == RESULT_SUM) begin
      length_sum <= length_part0 + length_part1;
      length_part2 <= ({11'd0, pilot_blocks} << 5) + ({11'd0, pilot_blocks} << 2);
    end
    if (result_state == RESULT_LENGTH)
      frame_length <= length_sum + length_part2;
  end

  // Prediction, hits, misses and lock. Lock survives an unloaded entry until
  // the miss count reaches the unlock count, and a found header leaves both
  // counts alone. Locked without a prediction, a miss also counts at the pair
  // that holds last_index + k 2^16. A candidate taken in the same clock moves
  // last_index to just before that pair, which then is no miss.
  logic        predict_next;
  logic [23:0] next_start;
  logic        quiet_miss;

  assign quiet_miss = corr_valid && locked && !predicted && !candidate_take
                      && ((pair_distance[15:0] == 16'h0000) || (pair_distance[15:0] == 16'hFFFF));

  assign next_start = hdr_start_index + {8'd0, frame_length};
  assign predict_next = decide_now && frame_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      predicted <= 1'b0;
      flag_pending <= 1'b0;
      header_pending <= 1'b0;
      locked <= 1'b0;
      hits <= 4'd0;
      misses <= 4'd0;
    end else begin
      if (flag_now)
        flag_pending <= 1'b0;
      if (predicted_take)
        header_pending <= 1'b0;
      if (predict_next) begin
        predicted <= 1'b1;
        flag_pending <= 1'b1;
        header_pending <= 1'b1;
      end
      if (decide_now && decode_predicted) begin
        if (drop) begin
          predicted <= 1'b0;
          flag_pending <= 1'b0;
          header_pending <= 1'b0;
        end
        if (hit) begin
          hits <= (hits == 4'd15) ? hits : hits + 4'd1;
          misses <= 4'd0;
          if (({1'b0, hits} + 5'd1) >= {1'b0, lock_target})
            locked <= 1'b1;
        end else if (counts_clear) begin
          locked <= 1'b0;
          hits <= 4'd0;
          misses <= 4'd0;
        end else begin
          hits <= 4'd0;
          misses <= misses + 4'd1;
        end
      end
      if (quiet_miss) begin
        if (miss_count_reached) begin
          locked <= 1'b0;
          misses <= 4'd0;
        end else begin
          misses <= misses + 4'd1;
        end
      end
    end
  end

  // The correlator reports hypothesis u with the pair that holds u + 88
  // (lane 0) or u + 89 (lane 1), both even
  always_ff @(posedge clk) begin
    if (predict_next)
      predicted_index <= next_start;
    target_index <= predicted_index + {23'd0, predicted_index[0]} + 24'd88;
  end

  assign freeze_index = predicted_index;

  always_ff @(posedge clk) begin
    if (rst)
      freeze_arm <= 1'b0;
    else
      freeze_arm <= header_pending && !predicted_take;
  end

  // Settings take effect at a frame flag, or at once without a prediction
  always_ff @(posedge clk) begin
    if (rst)
      apply <= 1'b1;
    else
      apply <= flag_now || !predicted;
  end

  // Events, status and estimator jobs
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_header <= 1'b0;
      ev_miss <= 1'b0;
      job_valid <= 1'b0;
      flush_request <= 1'b0;
      chain_restart <= 1'b0;
    end else begin
      ev_header <= hdr_done && decoding && (result_state == RESULT_IDLE);
      ev_miss <= decide_now && decode_predicted && !hit;
      job_valid <= decide_now;
      flush_request <= decide_now && decode_predicted && locked && !hit && miss_count_reached;
      chain_restart <= decide_now && decode_predicted && drop;
    end
  end

  // Lock loss empties both queues for the words read from 384 clocks after
  // the header's last write, the derotator times it
  always_ff @(posedge clk) begin
    if (decide_now)
      flush_addr <= frame_last + 11'd384;
  end

  // The job fields hold until the next decode or frame flag, far beyond the
  // estimator's use of them
  always_ff @(posedge clk) begin
    if (decide_now) begin
      job_push <= frame_kept;
      job_enqueue <= frame_kept && !frame_slow;
      job_found <= !decode_predicted;
    end
  end

  assign job_index = hdr_start_index;
  assign job_first = frame_first;
  assign job_lane = frame_lane;
  assign job_last = frame_last;
  assign job_pilots = pilots;
  assign job_phase = result_phase;
  assign job_freq = result_freq;

  assign stat_locked = locked;
  assign stat_pred = predicted;
  assign stat_hits = hits;
  assign stat_misses = misses;

  // Descriptor queue, front entry in slot 0
  localparam int QUEUE_DEPTH = 4;

  logic [2:0]  queue_count;
  logic [5:0]  queue_modcod [QUEUE_DEPTH];
  logic [1:0]  queue_type [QUEUE_DEPTH];
  logic        queue_found [QUEUE_DEPTH];
  logic [10:0] queue_addr [QUEUE_DEPTH];
  logic        queue_lane [QUEUE_DEPTH];
  logic [10:0] queue_last [QUEUE_DEPTH];

  logic       queue_push;
  logic       queue_pop;
  logic [2:0] queue_fill;

  assign queue_push = decide_now && frame_kept && !frame_slow && (queue_count < 3'(QUEUE_DEPTH) || queue_pop);
  assign queue_pop = desc_pop && (queue_count != 3'd0);
  assign queue_fill = queue_pop ? queue_count - 3'd1 : queue_count;

  always_ff @(posedge clk) begin
    if (rst || queue_flush)
      queue_count <= 3'd0;
    else
      queue_count <= queue_fill + {2'd0, queue_push};
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_push && (3'(slot) == queue_fill)) begin
        queue_modcod[slot] <= result_modcod;
        queue_type[slot] <= result_type;
        queue_found[slot] <= !decode_predicted;
        queue_addr[slot] <= frame_first;
        queue_lane[slot] <= frame_lane;
        queue_last[slot] <= frame_last;
      end else if (queue_pop && slot < QUEUE_DEPTH - 1) begin
        queue_modcod[slot] <= queue_modcod[slot + 1];
        queue_type[slot] <= queue_type[slot + 1];
        queue_found[slot] <= queue_found[slot + 1];
        queue_addr[slot] <= queue_addr[slot + 1];
        queue_lane[slot] <= queue_lane[slot + 1];
        queue_last[slot] <= queue_last[slot + 1];
      end
    end
  end

  assign desc_push = queue_push;
  assign desc_push_last = frame_last;
  assign desc_push_found = !decode_predicted;

  assign desc_valid = (queue_count != 3'd0);
  assign desc_modcod = queue_modcod[0];
  assign desc_type = queue_type[0];
  assign desc_found = queue_found[0];
  assign desc_addr = queue_addr[0];
  assign desc_lane = queue_lane[0];
  assign desc_last = queue_last[0];

`ifndef SYNTHESIS
  // Checks of the history: the correlator latency behind CORR_DELAY, and a
  // candidate whose pairs were all recorded since the prediction was lost
  logic [10:0] pair_written [256];
  int          history_fill;

  always @(posedge clk) begin
    if (in_valid_q)
      pair_written[stream_index[8:1]] <= wr_addr + 11'd1;
    if (rst || predicted)
      history_fill <= 0;
    else if (corr_valid && history_fill < HISTORY)
      history_fill <= history_fill + 1;

    if (!rst && corr_valid)
      assert (pair_written[corr_index[8:1]] == corr_stamp[10:0]);
    if (!rst && found_take)
      assert (last_distance >= 6'd1 && last_distance <= 6'd16 && int'(last_distance) + 45 < history_fill);
  end

  // A found frame gets its pilot flags only if its decode ends before the
  // pair holding position 1,530 leaves the input register
  always @(posedge clk) begin
    if (!rst && decide_now && !decode_predicted && loaded)
      assert (track_position + (in_valid_q ? 16'd2 : 16'd0) <= FIRST_PILOT);
  end
`endif

endmodule

// Capture line, PLS header decoder and header estimate. The line keeps the
// latest 80 symbol pairs and freezes for a decode, and we then rotate it so
// that the header passes fixed read taps, one symbol per clock. Pass 1 derotates
// the SOF by theta (the tracked frequency for a predicted header, the C1 and P
// angle for a found one) and gives its phase, and pass 2 derotates the PLS code
// into soft pairs on both axes, which run through the FHT one axis after the
// other. Pass 3 then rebuilds x_k from the decoded bits for the block phase and
// the lag-1-to-31 autocorrelation of every header.
module fsync_hdr (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid_q,
  // The line keeps only the top 8 bits of each sample
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] in_i0_q,
  input  logic [11:0] in_q0_q,
  input  logic [11:0] in_i1_q,
  input  logic [11:0] in_q1_q,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [23:0] stream_index,

  input  logic        freeze_arm,
  input  logic [23:0] freeze_index,
  input  logic        start,
  // Only the low byte of the start index is needed to find the header
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] start_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] start_c1_re,
  input  logic [15:0] start_c1_im,
  input  logic [15:0] start_p_re,
  input  logic [15:0] start_p_im,
  input  logic        start_predicted,
  // The decoder steps by the top 16 bits of the tracked frequency
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] track_freq,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        track_ready,

  output logic        busy,
  output logic        done,
  output logic [5:0]  modcod,
  output logic [1:0]  ptype,
  output logic [15:0] hdr_phase,
  output logic [23:0] hdr_freq
);

  localparam logic [25:0] SOF = 26'h18D2E82;
  localparam logic [63:0] PLS_SCRAMBLE = 64'h719D83C953422DFA;

  // Line positions. A predicted header freezes with its first pair at 44,
  // where the decode passes read. After 45 pairs of rotation the header starts
  // again at 9, where pass 3 reads, with taps 15 and 16 pairs behind for lag 31.
  localparam int LINE = 80;
  localparam logic [6:0] DECODE_TAP = 7'd44;
  localparam int ESTIMATE_TAP = 9;

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] SETUP = 4'd1;
  localparam logic [3:0] THETA = 4'd2;
  localparam logic [3:0] PASS1 = 4'd3;
  localparam logic [3:0] PHI0 = 4'd4;
  localparam logic [3:0] PASS2 = 4'd5;
  localparam logic [3:0] PASS3 = 4'd6;
  localparam logic [3:0] SUMS = 4'd7;
  localparam logic [3:0] ANGLES = 4'd8;
  localparam logic [3:0] SCALE = 4'd9;
  localparam logic [3:0] FINISH = 4'd10;

  localparam logic [2:0] OP_DOT_LOW = 3'd1;
  localparam logic [2:0] OP_DOT_HIGH = 3'd2;
  localparam logic [2:0] OP_SOF = 3'd3;
  localparam logic [2:0] OP_PLS = 3'd4;
  localparam logic [2:0] OP_LAG = 3'd5;

  // Header bits
  function automatic logic sof_bit(input logic [6:0] k);
    return SOF[5'(7'd25 - k)];
  endfunction

  function automatic logic scramble_bit(input logic [6:0] m);
    return PLS_SCRAMBLE[6'(7'd63 - m)];
  endfunction

  // Sent bit y_k of the header rebuilt from the decoded word
  function automatic logic header_bit(input logic [6:0] k, input logic [4:0] word, input logic size_bit, input logic pilot_bit);
    logic [6:0] m;
    logic [4:0] pair;
    m = k - 7'd26;
    pair = m[5:1];
    if (k < 7'd26)
      return sof_bit(k);
    return size_bit ^ (^(word & pair)) ^ (m[0] & pilot_bit) ^ scramble_bit(m);
  endfunction

  // Sequencer state
  logic [3:0] state;
  logic [6:0] issue_k;
  logic       issue;
  logic       rotate;
  logic       frozen;
  logic       theta_issued;
  logic       theta_ready;
  logic       angle_a_busy;
  logic [1:0] scale_wait;

  // Capture line
  logic [7:0]  line_a0 [LINE];
  logic [7:0]  line_b0 [LINE];
  logic [7:0]  line_a1 [LINE];
  logic [7:0]  line_b1 [LINE];
  logic [7:0]  line_index;
  logic [22:0] freeze_target;
  logic        freeze_hit;
  logic        capture;
  logic        line_clk;

  always_ff @(posedge clk) begin
    freeze_target <= 23'((freeze_index + 24'd89) >> 1);
  end

  assign freeze_hit = freeze_arm && in_valid_q && !frozen && stream_index[23:1] == freeze_target;
  assign capture = in_valid_q && !frozen && !start;

  fsync_icg u_line_icg (
    .clk      (clk),
    .enable   (capture || rotate),
    .in_reset (rst),
    .scan_en  (scan_en),
    .gclk     (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (capture) begin
      line_a0[0] <= in_i0_q[11:4];
      line_b0[0] <= in_q0_q[11:4];
      line_a1[0] <= in_i1_q[11:4];
      line_b1[0] <= in_q1_q[11:4];
    end else begin
      line_a0[0] <= line_a0[LINE - 1];
      line_b0[0] <= line_b0[LINE - 1];
      line_a1[0] <= line_a1[LINE - 1];
      line_b1[0] <= line_b1[LINE - 1];
    end
    for (int position = 1; position < LINE; position++) begin
      line_a0[position] <= line_a0[position - 1];
      line_b0[position] <= line_b0[position - 1];
      line_a1[position] <= line_a1[position - 1];
      line_b1[position] <= line_b1[position - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (capture)
      line_index <= stream_index[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      frozen <= 1'b0;
    else if (start || freeze_hit)
      frozen <= 1'b1;
    else if (done)
      frozen <= 1'b0;
  end

  // Decode request
  logic        predicted;
  logic        odd_start;
  logic [7:0]  start_low;
  logic signed [15:0] c1_re;
  logic signed [15:0] c1_im;
  logic signed [15:0] p_re;
  logic signed [15:0] p_im;

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      predicted <= start_predicted;
      start_low <= start_index[7:0];
      c1_re <= signed'(start_c1_re);
      c1_im <= signed'(start_c1_im);
      p_re <= signed'(start_p_re);
      p_im <= signed'(start_p_im);
    end
  end

  assign odd_start = start_low[0];

  // Header position: the pair holding symbol u + 1 is the anchor of header
  // pair 0, and it is rotated to the decode tap
  logic [6:0] anchor_position;
  logic       aligned;

  assign aligned = anchor_position == DECODE_TAP;

  always_ff @(posedge clk) begin
    if (state == SETUP)
      anchor_position <= 7'((line_index - ((start_low + 8'd1) & 8'hFE)) >> 1);
    else if (rotate && !aligned)
      anchor_position <= (anchor_position == 7'(LINE - 1)) ? 7'd0 : anchor_position + 7'd1;
  end

  // Read taps
  logic [7:0] decode_a;
  logic [7:0] decode_b;
  logic [7:0] estimate_a;
  logic [7:0] estimate_b;
  logic [7:0] lag_a;
  logic [7:0] lag_b;

  always_comb begin
    case ({odd_start, issue_k[0]})
      2'b00: begin
        decode_a = line_a0[DECODE_TAP];
        decode_b = line_b0[DECODE_TAP];
        estimate_a = line_a0[ESTIMATE_TAP];
        estimate_b = line_b0[ESTIMATE_TAP];
        lag_a = line_a1[ESTIMATE_TAP + 16];
        lag_b = line_b1[ESTIMATE_TAP + 16];
      end
      2'b01: begin
        decode_a = line_a1[DECODE_TAP];
        decode_b = line_b1[DECODE_TAP];
        estimate_a = line_a1[ESTIMATE_TAP];
        estimate_b = line_b1[ESTIMATE_TAP];
        lag_a = line_a0[ESTIMATE_TAP + 15];
        lag_b = line_b0[ESTIMATE_TAP + 15];
      end
      2'b10: begin
        decode_a = line_a1[DECODE_TAP + 1];
        decode_b = line_b1[DECODE_TAP + 1];
        estimate_a = line_a1[ESTIMATE_TAP + 1];
        estimate_b = line_b1[ESTIMATE_TAP + 1];
        lag_a = line_a0[ESTIMATE_TAP + 16];
        lag_b = line_b0[ESTIMATE_TAP + 16];
      end
      default: begin
        decode_a = line_a0[DECODE_TAP];
        decode_b = line_b0[DECODE_TAP];
        estimate_a = line_a0[ESTIMATE_TAP];
        estimate_b = line_b0[ESTIMATE_TAP];
        lag_a = line_a1[ESTIMATE_TAP + 16];
        lag_b = line_b1[ESTIMATE_TAP + 16];
      end
    endcase
  end

  // Angle units. A gives theta for C1 + P of a found header, then phi0 and
  // phi_b. B gives theta for C1 - P and later the angle of Q.
  logic        angle_a_start;
  logic        angle_b_start;
  logic [23:0] angle_a_x;
  logic [23:0] angle_a_y;
  logic [23:0] angle_b_x;
  logic [23:0] angle_b_y;
  logic        angle_a_done;
  logic        angle_b_done;
  logic [15:0] angle_a;
  logic [15:0] angle_b;

  fsync_cordic u_angle_a (
    .clk   (clk),
    .rst   (rst),
    .start (angle_a_start),
    .x_in  (angle_a_x),
    .y_in  (angle_a_y),
    .done  (angle_a_done),
    .angle (angle_a)
  );

  fsync_cordic u_angle_b (
    .clk   (clk),
    .rst   (rst),
    .start (angle_b_start),
    .x_in  (angle_b_x),
    .y_in  (angle_b_y),
    .done  (angle_b_done),
    .angle (angle_b)
  );

  // Sine table at psi[15:6]
  logic [15:0]        psi;
  logic [15:0]        theta;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  fsync_sine u_sine (
    .clk       (clk),
    .phase     (psi[15:6]),
    .cos_value (cosine),
    .sin_value (sine)
  );

  // Derotation passes: the symbol waits two clocks for its table entry
  logic [7:0] wait_a [2];
  logic [7:0] wait_b [2];
  logic       wait_valid [2];
  logic       wait_pls [2];
  logic [6:0] wait_k [2];

  always_ff @(posedge clk) begin
    wait_a[0] <= decode_a;
    wait_b[0] <= decode_b;
    wait_k[0] <= issue_k;
    wait_pls[0] <= state == PASS2;
    wait_a[1] <= wait_a[0];
    wait_b[1] <= wait_b[0];
    wait_k[1] <= wait_k[0];
    wait_pls[1] <= wait_pls[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid[0] <= 1'b0;
      wait_valid[1] <= 1'b0;
    end else begin
      wait_valid[0] <= issue && (state == PASS1 || state == PASS2);
      wait_valid[1] <= wait_valid[0];
    end
  end

  // Pass 3: x_k = (1 - 2 y_k) (a + b, b - a) (-j)^(k mod 2), with x_(k-31).
  // The PLS code of a header with b0 = 1 takes one more -j.
  logic        decoded;
  logic        b0;
  logic [4:0]  word;
  logic        size_bit;
  logic        pilot_bit;

  // Quarter turns r of x = v (-j)^r
  function automatic logic [1:0] quarter_turns(input logic [6:0] k, input logic sent_one, input logic turned);
    logic extra;
    extra = turned && k >= 7'd26;
    return {sent_one ^ (k[0] & extra), k[0] ^ extra};
  endfunction

  function automatic logic [19:0] turn(input logic signed [8:0] re, input logic signed [8:0] im, input logic [1:0] turns);
    case (turns)
      2'd0: return {10'(re), 10'(im)};
      2'd1: return {10'(im), -10'(re)};
      2'd2: return {-10'(re), -10'(im)};
      default: return {-10'(im), 10'(re)};
    endcase
  endfunction

  logic        lag_issue_valid;
  logic signed [8:0] sum_v [2][2];
  logic [1:0]  turns_v [2];
  logic        lag_used_v;
  logic [6:0]  k_v;
  logic        valid_v;

  assign lag_issue_valid = issue_k >= 7'd31;

  always_ff @(posedge clk) begin
    sum_v[0][0] <= 9'(signed'(estimate_a)) + 9'(signed'(estimate_b));
    sum_v[0][1] <= 9'(signed'(estimate_b)) - 9'(signed'(estimate_a));
    sum_v[1][0] <= 9'(signed'(lag_a)) + 9'(signed'(lag_b));
    sum_v[1][1] <= 9'(signed'(lag_b)) - 9'(signed'(lag_a));
    turns_v[0] <= quarter_turns(issue_k, header_bit(issue_k, word, size_bit, pilot_bit), b0);
    turns_v[1] <= quarter_turns(issue_k - 7'd31, header_bit(issue_k - 7'd31, word, size_bit, pilot_bit), b0);
    lag_used_v <= lag_issue_valid;
    k_v <= issue_k;
  end

  logic signed [9:0] x_now [2];
  logic signed [9:0] x_lag [2];
  logic              valid_x;
  logic [6:0]        k_x;

  always_ff @(posedge clk) begin
    {x_now[0], x_now[1]} <= turn(sum_v[0][0], sum_v[0][1], turns_v[0]);
    {x_lag[0], x_lag[1]} <= lag_used_v ? turn(sum_v[1][0], sum_v[1][1], turns_v[1]) : 20'd0;
    k_x <= k_v;
  end

  logic signed [9:0]  x_current [2];
  logic signed [10:0] x_diff [2];
  logic               valid_d;
  logic [6:0]         k_d;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      x_current[part] <= x_now[part];
      x_diff[part] <= 11'(x_now[part]) - 11'(x_lag[part]);
    end
    k_d <= k_x;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_v <= 1'b0;
      valid_x <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      valid_v <= issue && state == PASS3;
      valid_x <= valid_v;
      valid_d <= valid_x;
    end
  end

  // Running W_k and the sum of x
  logic signed [13:0] lag_window [2];
  logic signed [15:0] x_sum [2];

  always_ff @(posedge clk) begin
    if (state == PASS2) begin
      lag_window[0] <= 14'sd0;
      lag_window[1] <= 14'sd0;
      x_sum[0] <= 16'sd0;
      x_sum[1] <= 16'sd0;
    end else if (valid_d) begin
      for (int part = 0; part < 2; part++) begin
        lag_window[part] <= lag_window[part] + 14'(x_diff[part]);
        x_sum[part] <= x_sum[part] + 16'(x_current[part]);
      end
    end
  end

  // Complex multiplier (p + jq) conj(m + jn), in four stages. m and n are
  // cut into three chunks so that each first-stage product is at most 10 x 6,
  // and the chunk sums are then added lowest first.
  logic        op_valid;
  logic [2:0]  op_kind;
  logic [6:0]  op_k;
  logic signed [9:0]  op_p;
  logic signed [9:0]  op_q;
  logic signed [13:0] op_m;
  logic signed [13:0] op_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= state == SETUP || (state == THETA && !theta_issued) || wait_valid[1] || valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      op_kind <= OP_DOT_LOW;
      op_p <= signed'({2'b00, p_re[7:0]});
      op_q <= signed'({2'b00, p_im[7:0]});
      op_m <= c1_re[13:0];
      op_n <= c1_im[13:0];
    end else if (state == THETA && !theta_issued) begin
      op_kind <= OP_DOT_HIGH;
      op_p <= 10'(signed'(p_re[15:8]));
      op_q <= 10'(signed'(p_im[15:8]));
      op_m <= c1_re[13:0];
      op_n <= c1_im[13:0];
    end else if (wait_valid[1]) begin
      op_kind <= wait_pls[1] ? OP_PLS : OP_SOF;
      op_k <= wait_k[1];
      op_p <= 10'(signed'(wait_a[1]));
      op_q <= 10'(signed'(wait_b[1]));
      op_m <= 14'(cosine);
      op_n <= 14'(sine);
    end else begin
      op_kind <= OP_LAG;
      op_k <= k_d;
      op_p <= x_current[0];
      op_q <= x_current[1];
      op_m <= lag_window[0];
      op_n <= lag_window[1];
    end
  end

  // Chunks of m and n: bits 13:10 signed, 9:5 and 4:0 unsigned
  function automatic logic signed [5:0] chunk(input logic signed [13:0] value, input int index);
    case (index)
      2: return 6'(signed'(value[13:10]));
      1: return signed'({1'b0, value[9:5]});
      default: return signed'({1'b0, value[4:0]});
    endcase
  endfunction

  logic signed [15:0] part_pm [3];
  logic signed [15:0] part_qn [3];
  logic signed [15:0] part_qm [3];
  logic signed [15:0] part_pn [3];
  logic signed [16:0] chunk_re [3];
  logic signed [16:0] chunk_im [3];
  logic signed [21:0] lower_re;
  logic signed [21:0] lower_im;
  logic signed [16:0] upper_re;
  logic signed [16:0] upper_im;
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;
  logic        mul_valid [4];
  logic [2:0]  mul_kind [4];
  logic [6:0]  mul_k [4];

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      part_pm[index] <= 16'(op_p * chunk(op_m, index));
      part_qn[index] <= 16'(op_q * chunk(op_n, index));
      part_qm[index] <= 16'(op_q * chunk(op_m, index));
      part_pn[index] <= 16'(op_p * chunk(op_n, index));
      chunk_re[index] <= 17'(part_pm[index]) + 17'(part_qn[index]);
      chunk_im[index] <= 17'(part_qm[index]) - 17'(part_pn[index]);
    end

    lower_re <= (22'(chunk_re[1]) <<< 5) + 22'(chunk_re[0]);
    lower_im <= (22'(chunk_im[1]) <<< 5) + 22'(chunk_im[0]);
    upper_re <= chunk_re[2];
    upper_im <= chunk_im[2];

    product_re <= (25'(upper_re) <<< 10) + 25'(lower_re);
    product_im <= (25'(upper_im) <<< 10) + 25'(lower_im);
  end

  always_ff @(posedge clk) begin
    mul_kind[0] <= op_kind;
    mul_k[0] <= op_k;
    for (int stage = 1; stage < 4; stage++) begin
      mul_kind[stage] <= mul_kind[stage - 1];
      mul_k[stage] <= mul_k[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < 4; stage++)
        mul_valid[stage] <= 1'b0;
    end else begin
      mul_valid[0] <= op_valid;
      for (int stage = 1; stage < 4; stage++)
        mul_valid[stage] <= mul_valid[stage - 1];
    end
  end

  logic result_valid;
  logic [2:0] result_kind;
  logic [6:0] result_k;

  assign result_valid = mul_valid[3];
  assign result_kind = mul_kind[3];
  assign result_k = mul_k[3];

  // Pilot bit b7 from the sign of Re(P) Re(C1) + Im(P) Im(C1), built from the
  // low and high bytes of P
  logic signed [24:0] dot_low;
  logic               dot_carry;
  logic signed [12:0] dot_high_a;
  logic signed [12:0] dot_high_b;
  logic               dot_step;
  logic               dot_ready;
  logic               b7;

  // Re(P) Re(C1) + Im(P) Im(C1) = 256 high + low has the sign of
  // high + (low >>> 8), which we add in two halves
  logic signed [24:0] dot_low_scaled;

  assign dot_low_scaled = dot_low >>> 8;

  always_ff @(posedge clk) begin
    if (result_valid && result_kind == OP_DOT_LOW)
      dot_low <= product_re;
    if (result_valid && result_kind == OP_DOT_HIGH) begin
      dot_carry <= 1'((13'(product_re[11:0]) + 13'(dot_low_scaled[11:0])) >> 12);
      dot_high_a <= product_re[24:12];
      dot_high_b <= dot_low_scaled[24:12];
    end
    if (dot_step)
      b7 <= 13'(dot_high_a + dot_high_b + signed'(13'(dot_carry))) < 0;
  end

  always_ff @(posedge clk) begin
    if (rst || state == SETUP) begin
      dot_step <= 1'b0;
      dot_ready <= 1'b0;
    end else begin
      dot_step <= result_valid && result_kind == OP_DOT_HIGH;
      if (dot_step)
        dot_ready <= 1'b1;
    end
  end

  // g_k = (re >>> 8, im >>> 8), then gr + gi and gi - gr
  logic signed [13:0] g_plus;
  logic signed [13:0] g_minus;
  logic               g_valid;
  logic               g_pls;
  logic [6:0]         g_k;
  logic signed [16:0] g_re;
  logic signed [16:0] g_im;
  logic               g_sof_flip;
  logic               g_pls_flip;

  assign g_re = 17'(product_re >>> 8);
  assign g_im = 17'(product_im >>> 8);

  always_ff @(posedge clk) begin
    g_plus <= 14'(g_re + g_im);
    g_minus <= 14'(g_im - g_re);
    g_k <= result_k;
    g_pls <= result_kind == OP_PLS;
    g_sof_flip <= sof_bit(result_k);
    g_pls_flip <= scramble_bit(result_k - 7'd26);
  end

  always_ff @(posedge clk) begin
    if (rst)
      g_valid <= 1'b0;
    else
      g_valid <= result_valid && (result_kind == OP_SOF || result_kind == OP_PLS);
  end

  // Pass 1: Phi = sum of (1 - 2 y_k) u_k over the SOF
  logic signed [16:0] sof_phase [2];
  logic               sof_done;

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      sof_phase[0] <= 17'sd0;
      sof_phase[1] <= 17'sd0;
    end else if (g_valid && !g_pls) begin
      if (!g_k[0]) begin
        sof_phase[0] <= g_sof_flip ? sof_phase[0] - 17'(g_plus) : sof_phase[0] + 17'(g_plus);
        sof_phase[1] <= g_sof_flip ? sof_phase[1] - 17'(g_minus) : sof_phase[1] + 17'(g_minus);
      end else begin
        sof_phase[0] <= g_sof_flip ? sof_phase[0] - 17'(g_minus) : sof_phase[0] + 17'(g_minus);
        sof_phase[1] <= g_sof_flip ? sof_phase[1] + 17'(g_plus) : sof_phase[1] - 17'(g_plus);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == SETUP)
      sof_done <= 1'b0;
    else if (g_valid && !g_pls && g_k == 7'd25)
      sof_done <= 1'b1;
  end

  // Pass 2: descrambled soft bits d_m and pair sums c_i on both axes. The
  // turned axis reads gi - gr at even k and -(gr + gi) at odd k.
  logic signed [13:0] soft_even [2];
  logic signed [14:0] pair_value [2];
  logic               pair_valid;

  always_ff @(posedge clk) begin
    if (g_valid && g_pls && !g_k[0]) begin
      soft_even[0] <= g_pls_flip ? -g_plus : g_plus;
      soft_even[1] <= g_pls_flip ? -g_minus : g_minus;
    end
    if (g_valid && g_pls && g_k[0]) begin
      if (g_pls_flip ^ b7) begin
        pair_value[0] <= 15'(soft_even[0]) - 15'(g_minus);
        pair_value[1] <= 15'(soft_even[1]) + 15'(g_plus);
      end else begin
        pair_value[0] <= 15'(soft_even[0]) + 15'(g_minus);
        pair_value[1] <= 15'(soft_even[1]) - 15'(g_plus);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pair_valid <= 1'b0;
    else
      pair_valid <= g_valid && g_pls && g_k[0];
  end

  // FHT: a 16-point single-path delay-feedback pipeline (delays 8, 4, 2, 1)
  // takes c_0..15 then c_16..31, and a last butterfly against the first
  // block, held 16 steps, gives F_w and F_(w+16) together. Axis 0 enters with
  // pass 2 at steps 0 to 31 and axis 1 follows at steps 32 to 63, and their
  // spectra leave at steps 35 to 50 and 67 to 82.
  logic [6:0] fht_count;
  logic       fht_step;
  logic       fht_clk;

  assign fht_step = pair_valid || (fht_count >= 7'd32 && fht_count <= 7'd82);

  always_ff @(posedge clk) begin
    if (state == SETUP)
      fht_count <= 7'd0;
    else if (fht_step)
      fht_count <= fht_count + 7'd1;
  end

  fsync_icg u_fht_icg (
    .clk      (clk),
    .enable   (fht_step),
    .in_reset (rst),
    .scan_en  (scan_en),
    .gclk     (fht_clk)
  );

  // Axis 1 pairs wait in a line that shifts with the FHT and hands pair i on
  // at step 32 + i. A pair fits in 14 bits because soft values stay within
  // 2,048 in magnitude.
  logic signed [13:0] turned_pairs [32];
  logic signed [14:0] fht_input;

  always_ff @(posedge fht_clk) begin
    turned_pairs[0] <= 14'(pair_value[1]);
    for (int tap = 1; tap < 32; tap++)
      turned_pairs[tap] <= turned_pairs[tap - 1];
  end

  assign fht_input = fht_count[5] ? 15'(turned_pairs[31]) : pair_value[0];

  logic signed [15:0] fht_delay8 [8];
  logic signed [15:0] fht_out8;
  logic signed [16:0] fht_delay4 [4];
  logic signed [16:0] fht_out4;
  logic signed [17:0] fht_delay2 [2];
  logic signed [17:0] fht_out2;
  logic signed [17:0] fht_delay1;
  logic signed [17:0] fht_out1;
  logic signed [17:0] fht_first [16];
  logic signed [18:0] fht_sum;
  logic signed [18:0] fht_difference;

  // Position counters of the four stages, which see their first input 0, 9,
  // 14 and 17 steps after the FHT's first input. Bit 3, 2, 1 and 0 marks the
  // second half of each stage's block.
  logic [3:0] count8;
  logic [3:0] count4;
  logic [3:0] count2;
  logic [3:0] count1;
  logic       second8;
  logic       second4;
  logic       second2;
  logic       second1;

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      count8 <= 4'd0;
      count4 <= 4'd7;
      count2 <= 4'd2;
      count1 <= 4'd15;
    end else if (fht_step) begin
      count8 <= count8 + 4'd1;
      count4 <= count4 + 4'd1;
      count2 <= count2 + 4'd1;
      count1 <= count1 + 4'd1;
    end
  end

  assign second8 = count8[3];
  assign second4 = count4[2];
  assign second2 = count2[1];
  assign second1 = count1[0];

  always_ff @(posedge fht_clk) begin
    for (int tap = 1; tap < 8; tap++)
      fht_delay8[tap] <= fht_delay8[tap - 1];
    if (!second8) begin
      fht_delay8[0] <= 16'(fht_input);
      fht_out8 <= fht_delay8[7];
    end else begin
      fht_delay8[0] <= fht_delay8[7] - 16'(fht_input);
      fht_out8 <= fht_delay8[7] + 16'(fht_input);
    end

    for (int tap = 1; tap < 4; tap++)
      fht_delay4[tap] <= fht_delay4[tap - 1];
    if (!second4) begin
      fht_delay4[0] <= 17'(fht_out8);
      fht_out4 <= fht_delay4[3];
    end else begin
      fht_delay4[0] <= fht_delay4[3] - 17'(fht_out8);
      fht_out4 <= fht_delay4[3] + 17'(fht_out8);
    end

    fht_delay2[1] <= fht_delay2[0];
    if (!second2) begin
      fht_delay2[0] <= 18'(fht_out4);
      fht_out2 <= fht_delay2[1];
    end else begin
      fht_delay2[0] <= fht_delay2[1] - 18'(fht_out4);
      fht_out2 <= fht_delay2[1] + 18'(fht_out4);
    end

    if (!second1) begin
      fht_delay1 <= fht_out2;
      fht_out1 <= fht_delay1;
    end else begin
      fht_delay1 <= fht_delay1 - fht_out2;
      fht_out1 <= fht_delay1 + fht_out2;
    end

    fht_first[0] <= fht_out1;
    for (int tap = 1; tap < 16; tap++)
      fht_first[tap] <= fht_first[tap - 1];
    fht_sum <= 19'(fht_first[15]) + 19'(fht_out1);
    fht_difference <= 19'(fht_first[15]) - 19'(fht_out1);
  end

  // Argmax of |F_v|, the first (axis, v) winning a tie. Within an axis v = w
  // and v = w + 16 are tracked apart. After axis 0 the upper tracker folds
  // into the lower one, which goes on through axis 1 while the upper one
  // starts again, and the lower one wins a tie at the end.
  logic [5:0]  spectrum_offset;
  logic        spectrum_valid;
  logic [3:0]  spectrum_index;
  logic        spectrum_axis;
  logic [17:0] magnitude_low;
  logic [17:0] magnitude_high;
  logic        negative_low;
  logic        negative_high;
  logic        magnitude_valid;
  logic [3:0]  magnitude_index;
  logic        magnitude_axis;
  logic [17:0] best_low;
  logic [17:0] best_high;
  logic        best_low_axis;
  logic [4:0]  best_low_index;
  logic [3:0]  best_high_index;
  logic        best_low_negative;
  logic        best_high_negative;
  logic        axis_done;
  logic        search_done;

  assign spectrum_offset = 6'(fht_count - 7'd35);

  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      axis_done <= 1'b0;
      search_done <= 1'b0;
    end else begin
      spectrum_valid <= fht_step && fht_count >= 7'd35 && !spectrum_offset[4];
      magnitude_valid <= spectrum_valid;
      axis_done <= magnitude_valid && magnitude_index == 4'd15 && !magnitude_axis;
      search_done <= magnitude_valid && magnitude_index == 4'd15 && magnitude_axis;
    end
  end

  always_ff @(posedge clk) begin
    spectrum_index <= spectrum_offset[3:0];
    spectrum_axis <= spectrum_offset[5];
    magnitude_index <= spectrum_index;
    magnitude_axis <= spectrum_axis;
    magnitude_low <= 18'(fht_sum < 0 ? -fht_sum : fht_sum);
    magnitude_high <= 18'(fht_difference < 0 ? -fht_difference : fht_difference);
    negative_low <= fht_sum < 0;
    negative_high <= fht_difference < 0;
    if (axis_done) begin
      if (best_high > best_low) begin
        best_low <= best_high;
        best_low_axis <= 1'b0;
        best_low_index <= {1'b1, best_high_index};
        best_low_negative <= best_high_negative;
      end
    end else if (magnitude_valid && ((magnitude_index == 4'd0 && !magnitude_axis) || magnitude_low > best_low)) begin
      best_low <= magnitude_low;
      best_low_axis <= magnitude_axis;
      best_low_index <= {1'b0, magnitude_index};
      best_low_negative <= negative_low;
    end
    if (magnitude_valid && (magnitude_index == 4'd0 || magnitude_high > best_high)) begin
      best_high <= magnitude_high;
      best_high_index <= magnitude_index;
      best_high_negative <= negative_high;
    end
  end

  // MODCOD is b0 over the winner with its bits reversed, TYPE is {b6, b7}
  always_ff @(posedge clk) begin
    if (rst || state == SETUP) begin
      decoded <= 1'b0;
    end else if (search_done) begin
      decoded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_done) begin
      if (best_high > best_low) begin
        b0 <= 1'b1;
        word <= {1'b1, best_high_index};
        size_bit <= best_high_negative;
      end else begin
        b0 <= best_low_axis;
        word <= best_low_index;
        size_bit <= best_low_negative;
      end
      pilot_bit <= b7;
    end
  end

  assign modcod = {b0, word[0], word[1], word[2], word[3], word[4]};
  assign ptype = {size_bit, pilot_bit};

  // Pass 3 products: Q = sum of x_k conj(W_k), each part kept as a 15-bit low
  // half and a 14-bit high half whose carry enters one clock later
  logic [14:0]        lag_low [2];
  logic               lag_carry [2];
  logic signed [13:0] lag_high [2];
  logic signed [28:0] lag_sum [2];
  logic               lag_last;
  logic               lag_done;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      logic signed [24:0] product;
      logic [15:0]        low_next;
      product = (part == 0) ? product_re : product_im;
      low_next = 16'(lag_low[part]) + 16'(product[14:0]);
      if (state == PASS2) begin
        lag_low[part] <= 15'd0;
        lag_carry[part] <= 1'b0;
        lag_high[part] <= 14'sd0;
      end else if (result_valid && result_kind == OP_LAG) begin
        lag_low[part] <= low_next[14:0];
        lag_carry[part] <= low_next[15];
        lag_high[part] <= lag_high[part] + 14'(signed'(product[24:15])) + 14'(lag_carry[part]);
      end else begin
        lag_carry[part] <= 1'b0;
        lag_high[part] <= lag_high[part] + 14'(lag_carry[part]);
      end
    end
  end

  assign lag_sum[0] = {lag_high[0], lag_low[0]};
  assign lag_sum[1] = {lag_high[1], lag_low[1]};

  always_ff @(posedge clk) begin
    if (rst || state == SETUP) begin
      lag_last <= 1'b0;
      lag_done <= 1'b0;
    end else begin
      lag_last <= result_valid && result_kind == OP_LAG && result_k == 7'd89;
      if (lag_last)
        lag_done <= 1'b1;
    end
  end

  // f_b = (t 4393) >>> 8 with t the angle of Q >>> 9 read as signed. As
  // 4393 = 17 * 256 + 41 this is 17 t + ((41 t) >>> 8), built from shifts.
  logic signed [15:0] scale_t;
  logic signed [20:0] scale_17;
  logic signed [18:0] scale_5;
  logic signed [20:0] scale_17_next;
  logic signed [21:0] scale_41;
  logic [11:0]        scale_sum_low;
  logic signed [9:0]  scale_high_a;
  logic signed [9:0]  scale_high_b;
  logic signed [20:0] scale_41_shifted;

  assign scale_t = signed'(angle_b);
  assign scale_41_shifted = 21'(scale_41 >>> 8);

  always_ff @(posedge clk) begin
    scale_17 <= (21'(scale_t) <<< 4) + 21'(scale_t);
    scale_5 <= (19'(scale_t) <<< 2) + 19'(scale_t);
    scale_17_next <= scale_17;
    scale_41 <= (22'(scale_5) <<< 3) + 22'(scale_t);
    scale_sum_low <= 12'(scale_17_next[10:0]) + 12'(scale_41_shifted[10:0]);
    scale_high_a <= scale_17_next[20:11];
    scale_high_b <= scale_41_shifted[20:11];
  end

  // Sequencer
  assign angle_a_start = (state == THETA && !theta_issued && !predicted) || (state == PHI0 && sof_done && !angle_a_busy) || (state == SUMS && lag_done);
  assign angle_b_start = (state == THETA && !theta_issued && !predicted) || (state == SUMS && lag_done);

  always_ff @(posedge clk) begin
    if (rst)
      angle_a_busy <= 1'b0;
    else if (angle_a_start)
      angle_a_busy <= 1'b1;
    else if (angle_a_done)
      angle_a_busy <= 1'b0;
  end

  always_comb begin
    angle_a_x = 24'(c1_re + p_re);
    angle_a_y = 24'(c1_im + p_im);
    angle_b_x = 24'(c1_re - p_re);
    angle_b_y = 24'(c1_im - p_im);
    if (state == PHI0) begin
      angle_a_x = 24'(sof_phase[0]);
      angle_a_y = 24'(sof_phase[1]);
    end else if (state == SUMS) begin
      angle_a_x = 24'(x_sum[0]);
      angle_a_y = 24'(x_sum[1]);
      angle_b_x = 24'(lag_sum[0] >>> 9);
      angle_b_y = 24'(lag_sum[1] >>> 9);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == SETUP)
      theta_ready <= 1'b0;
    else if (state == THETA && (predicted ? track_ready : angle_a_done))
      theta_ready <= 1'b1;
  end

  assign issue = (state == PASS1 || state == PASS2) || (state == PASS3 && (issue_k != 7'd26 || decoded));
  assign rotate = (state == THETA && !aligned) || (issue && issue_k[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      theta_issued <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            busy <= 1'b1;
          end
        end
        SETUP: begin
          state <= THETA;
          theta_issued <= 1'b0;
        end
        THETA: begin
          theta_issued <= 1'b1;
          // A predicted header steps by the tracked frequency, taken once the
          // estimator has no block update pending
          if (predicted && track_ready && !theta_ready)
            theta <= track_freq[23:8];
          if (theta_ready && dot_ready && aligned) begin
            state <= PASS1;
            if (!predicted)
              theta <= b7 ? angle_b : angle_a;
            psi <= 16'd0;
            issue_k <= 7'd0;
          end
        end
        PASS1: begin
          psi <= psi + theta;
          issue_k <= issue_k + 7'd1;
          if (issue_k == 7'd25)
            state <= PHI0;
        end
        PHI0: begin
          if (angle_a_done) begin
            psi <= psi + angle_a;
            state <= PASS2;
          end
        end
        PASS2: begin
          psi <= psi + theta;
          issue_k <= issue_k + 7'd1;
          if (issue_k == 7'd89) begin
            issue_k <= 7'd0;
            state <= PASS3;
          end
        end
        PASS3: begin
          if (issue) begin
            issue_k <= issue_k + 7'd1;
            if (issue_k == 7'd89)
              state <= SUMS;
          end
        end
        SUMS: begin
          if (lag_done)
            state <= ANGLES;
        end
        ANGLES: begin
          scale_wait <= 2'd0;
          if (angle_b_done) begin
            state <= SCALE;
            hdr_phase <= angle_a;
          end
        end
        SCALE: begin
          scale_wait <= scale_wait + 2'd1;
          if (scale_wait == 2'd2) begin
            hdr_freq <= 24'(signed'({10'(scale_high_a + scale_high_b + signed'(10'(scale_sum_low[11]))), scale_sum_low[10:0]}));
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  // The decoder reads C1 as 14 bits, which holds every correlator sum
  always_ff @(posedge clk) begin
    if (!rst && start)
      assert (signed'(start_c1_re) >= -16'sd8192 && signed'(start_c1_re) < 16'sd8192 && signed'(start_c1_im) >= -16'sd8192 && signed'(start_c1_im) < 16'sd8192);
  end

endmodule

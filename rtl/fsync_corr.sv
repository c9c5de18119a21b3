// Differential correlator bank and peak tracker. Each valid clock we form the
// span products of both new symbols and add them, through a fan-out buffer,
// into two transposed chains per correlation: one for hypotheses in lane 0 and
// one for lane 1. The SOF chains run on products delayed by 32 valid clocks, so
// their sums finish together with the PLS pair sums when symbol u + 89 enters.
// Metrics, the power of each hypothesis, the threshold test and the peak
// tracker follow as a plain pipeline.
module fsync_corr #(
  parameter int SPANS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid_q,
  // The correlator uses only the top 8 bits of each sample
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] in_i0_q,
  input  logic [11:0] in_q0_q,
  input  logic [11:0] in_i1_q,
  input  logic [11:0] in_q1_q,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]  threshold,
  input  logic [3:0]  window,

  output logic        corr_valid,
  output logic [23:0] corr_index,
  output logic [1:0]  corr_pass,
  output logic [15:0] corr_c1_l0_re,
  output logic [15:0] corr_c1_l0_im,
  output logic [15:0] corr_c1_l1_re,
  output logic [15:0] corr_c1_l1_im,
  output logic [15:0] corr_p_l0_re,
  output logic [15:0] corr_p_l0_im,
  output logic [15:0] corr_p_l1_re,
  output logic [15:0] corr_p_l1_im,

  output logic        cand_valid,
  output logic [23:0] cand_index,
  output logic [15:0] cand_c1_re,
  output logic [15:0] cand_c1_im,
  output logic [15:0] cand_p_re,
  output logic [15:0] cand_p_im
);

  localparam logic [25:0] SOF = 26'h18D2E82;
  localparam logic [63:0] PLS_SCRAMBLE = 64'h719D83C953422DFA;

  localparam int C_WIDTH = 14;
  localparam int P_WIDTH = 15;
  localparam int DELAY = 32;
  localparam int P_STAGES = 32;
  localparam int METRIC_WIDTH = 16;
  localparam int THIRD = 15;

  // Weights of the products in the sums, coded 0, +1, -1, +2 (+j), -2 (-j)
  function automatic int sof_sign(input int k);
    return SOF[25 - k] ? -1 : 1;
  endfunction

  function automatic int sof_weight(input int span, input int k);
    int sigma;
    if (k < span || k > 25)
      return 0;
    sigma = sof_sign(k) * sof_sign(k - span);
    if (span % 2 == 0)
      return sigma;
    return (k % 2 == 1) ? -2 * sigma : 2 * sigma;
  endfunction

  function automatic int pair_weight(input int i);
    return (PLS_SCRAMBLE[63 - 2 * i] ^ PLS_SCRAMBLE[62 - 2 * i]) ? 2 : -2;
  endfunction

  // Sign with which a product part enters the real (part 0) or imaginary
  // (part 1) sum. A weight of +j or -j takes the other part of the product.
  function automatic int part_sign(input int weight, input int part);
    case (weight)
      1: return 1;
      -1: return -1;
      2: return (part == 0) ? -1 : 1;
      -2: return (part == 0) ? 1 : -1;
      default: return 0;
    endcase
  endfunction

  // Chain stage j of lane l meets the lane-0 product of position 2j - l and
  // the lane-1 product of position 2j + 1 - l
  function automatic int chain_weight(input int span, input int lane, input int stage, input int product);
    return sof_weight(span, 2 * stage - lane + product);
  endfunction

  function automatic int sof_terms(input int span, input int lane, input int stage);
    int count;
    count = 0;
    for (int j = 0; j <= stage; j++) begin
      for (int product = 0; product < 2; product++) begin
        if (chain_weight(span, lane, j, product) != 0)
          count++;
      end
    end
    return count;
  endfunction

  // Bits that hold a sum of this many terms of magnitude at most 256
  function automatic int sum_width(input int terms);
    return $clog2(256 * terms + 1) + 1;
  endfunction

  // Source of a SOF stage: 0 none, 1 lane 0, 2 lane 1, 3 sum, 4 difference
  function automatic int stage_source(input int sign0, input int sign1);
    if (sign0 != 0 && sign1 != 0)
      return (sign0 == sign1) ? 3 : 4;
    if (sign0 != 0)
      return 1;
    if (sign1 != 0)
      return 2;
    return 0;
  endfunction

  // Valid pipeline, stage 0 being the input register
  logic valid [1:9];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 9; stage++)
        valid[stage] <= 1'b0;
    end else begin
      valid[1] <= in_valid_q;
      for (int stage = 2; stage <= 9; stage++)
        valid[stage] <= valid[stage - 1];
    end
  end

  // Clock gates
  logic product_clk;
  logic sum_clk;
  logic buffer_clk;
  logic chain_clk;

  fsync_icg u_product_icg (
    .clk      (clk),
    .enable   (in_valid_q),
    .in_reset (rst),
    .scan_en  (scan_en),
    .gclk     (product_clk)
  );

  fsync_icg u_sum_icg (
    .clk      (clk),
    .enable   (valid[1]),
    .in_reset (rst),
    .scan_en  (scan_en),
    .gclk     (sum_clk)
  );

  fsync_icg u_buffer_icg (
    .clk      (clk),
    .enable   (valid[2]),
    .in_reset (rst),
    .scan_en  (scan_en),
    .gclk     (buffer_clk)
  );

  fsync_icg u_chain_icg (
    .clk      (clk),
    .enable   (valid[3]),
    .in_reset (rst),
    .scan_en  (scan_en),
    .gclk     (chain_clk)
  );

  // 8-bit symbols
  logic signed [7:0] new_a [2];
  logic signed [7:0] new_b [2];

  assign new_a[0] = signed'(in_i0_q[11:4]);
  assign new_b[0] = signed'(in_q0_q[11:4]);
  assign new_a[1] = signed'(in_i1_q[11:4]);
  assign new_b[1] = signed'(in_q1_q[11:4]);

  // Symbols 1 to SPANS behind the lane-0 symbol, zero updated reset
  logic signed [7:0] old_a [1:SPANS];
  logic signed [7:0] old_b [1:SPANS];

  for (genvar back = 1; back <= SPANS; back++) begin : g_history
    always_ff @(posedge product_clk) begin
      if (rst) begin
        old_a[back] <= 8'sd0;
        old_b[back] <= 8'sd0;
      end else if (back <= 2) begin
        old_a[back] <= new_a[2 - back];
        old_b[back] <= new_b[2 - back];
      end else begin
        old_a[back] <= old_a[back - 2];
        old_b[back] <= old_b[back - 2];
      end
    end
  end

  // Products r(k) conj(r(k - n)), in two stages
  logic signed [15:0] product_aa [1:SPANS][2];
  logic signed [15:0] product_bb [1:SPANS][2];
  logic signed [15:0] product_ba [1:SPANS][2];
  logic signed [15:0] product_ab [1:SPANS][2];
  logic signed [9:0]  z_re [1:SPANS][2];
  logic signed [9:0]  z_im [1:SPANS][2];

  for (genvar span = 1; span <= SPANS; span++) begin : g_products
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic signed [7:0] partner_a;
      logic signed [7:0] partner_b;

      if (lane == 1 && span == 1) begin : g_same_pair
        assign partner_a = new_a[0];
        assign partner_b = new_b[0];
      end else begin : g_older
        assign partner_a = old_a[span - lane];
        assign partner_b = old_b[span - lane];
      end

      always_ff @(posedge product_clk) begin
        product_aa[span][lane] <= new_a[lane] * partner_a;
        product_bb[span][lane] <= new_b[lane] * partner_b;
        product_ba[span][lane] <= new_b[lane] * partner_a;
        product_ab[span][lane] <= new_a[lane] * partner_b;
      end

      always_ff @(posedge sum_clk) begin
        z_re[span][lane] <= 10'((17'(product_aa[span][lane]) + 17'(product_bb[span][lane])) >>> 7);
        z_im[span][lane] <= 10'((17'(product_ba[span][lane]) - 17'(product_ab[span][lane])) >>> 7);
      end
    end
  end

  // SOF products wait 32 valid clocks. The line is not cleared at reset, so
  // its output reads as zero until it has filled once.
  logic [5:0] fill_count;
  logic       line_full;

  always_ff @(posedge clk) begin
    if (rst)
      fill_count <= 6'd0;
    else if (valid[2] && !line_full)
      fill_count <= fill_count + 6'd1;
  end

  assign line_full = fill_count[5];

  logic signed [9:0] delayed [1:SPANS][2][2];

  for (genvar span = 1; span <= SPANS; span++) begin : g_delay
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic signed [9:0] line_re [DELAY];
      logic signed [9:0] line_im [DELAY];

      always_ff @(posedge buffer_clk) begin
        line_re[0] <= z_re[span][lane];
        line_im[0] <= z_im[span][lane];
        for (int tap = 1; tap < DELAY; tap++) begin
          line_re[tap] <= line_re[tap - 1];
          line_im[tap] <= line_im[tap - 1];
        end
      end

      assign delayed[span][lane][0] = line_full ? line_re[DELAY - 1] : 10'sd0;
      assign delayed[span][lane][1] = line_full ? line_im[DELAY - 1] : 10'sd0;
    end
  end

  // Fan-out buffer: single products, and lane sums and differences
  logic signed [10:0] sof_source [1:SPANS][2][1:4];
  logic signed [9:0]  pair_source [2][2];
  logic [8:0]         power_abs [2][2];

  for (genvar span = 1; span <= SPANS; span++) begin : g_sof_buffer
    for (genvar part = 0; part < 2; part++) begin : g_part
      always_ff @(posedge buffer_clk) begin
        sof_source[span][part][1] <= 11'(delayed[span][0][part]);
        sof_source[span][part][2] <= 11'(delayed[span][1][part]);
        sof_source[span][part][3] <= 11'(delayed[span][0][part]) + 11'(delayed[span][1][part]);
        sof_source[span][part][4] <= 11'(delayed[span][0][part]) - 11'(delayed[span][1][part]);
      end
    end
  end

  always_ff @(posedge buffer_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      pair_source[lane][0] <= z_re[1][lane];
      pair_source[lane][1] <= z_im[1][lane];
      power_abs[lane][0] <= 9'(z_re[1][lane] < 0 ? -z_re[1][lane] : z_re[1][lane]);
      power_abs[lane][1] <= 9'(z_im[1][lane] < 0 ? -z_im[1][lane] : z_im[1][lane]);
    end
  end

  // SOF chains C_n, stage j holding the partial sum of the hypothesis whose
  // positions 2j - lane and 2j + 1 - lane arrive next
  logic signed [C_WIDTH-1:0] sof_sum [1:SPANS][2][2];

  for (genvar span = 1; span <= SPANS; span++) begin : g_sof
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      for (genvar part = 0; part < 2; part++) begin : g_part
        localparam int STAGES = 13 + lane;
        localparam int SOURCE_PART = (span % 2 == 1) ? 1 - part : part;

        logic signed [C_WIDTH-1:0] partial [STAGES];

        for (genvar j = 0; j < STAGES; j++) begin : g_stage
          localparam int SIGN0 = part_sign(chain_weight(span, lane, j, 0), part);
          localparam int SIGN1 = part_sign(chain_weight(span, lane, j, 1), part);
          localparam int SOURCE = stage_source(SIGN0, SIGN1);
          localparam bit NEGATE = (SIGN0 != 0) ? (SIGN0 < 0) : (SIGN1 < 0);
          localparam int TERMS = sof_terms(span, lane, j);
          localparam int WIDTH = sum_width(TERMS);

          if (TERMS == 0) begin : g_empty
            assign partial[j] = '0;
          end else begin : g_sum
            // The sum never needs more than WIDTH bits, so only those are kept
            logic signed [WIDTH-1:0] incoming;
            logic signed [WIDTH-1:0] term;
            logic signed [WIDTH-1:0] held;

            if (j == 0) begin : g_first
              assign incoming = '0;
            end else begin : g_next
              assign incoming = WIDTH'(partial[j - 1]);
            end

            if (SOURCE == 0) begin : g_none
              assign term = '0;
            end else begin : g_term
              assign term = WIDTH'(sof_source[span][SOURCE_PART][SOURCE]);
            end

            always_ff @(posedge chain_clk) begin
              if (rst)
                held <= '0;
              else if (NEGATE)
                held <= incoming - term;
              else
                held <= incoming + term;
            end

            assign partial[j] = C_WIDTH'(held);
          end
        end

        assign sof_sum[span][lane][part] = partial[STAGES - 1];
      end
    end
  end

  // PLS pair chains P, stage i meeting pair i of the hypothesis, from the
  // products of the other lane
  logic signed [P_WIDTH-1:0] pair_sum [2][2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_pair
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [P_WIDTH-1:0] partial [P_STAGES];

      for (genvar i = 0; i < P_STAGES; i++) begin : g_stage
        localparam int SIGN = part_sign(pair_weight(i), part);
        localparam int WIDTH = sum_width(i + 1);

        logic signed [WIDTH-1:0] incoming;
        logic signed [WIDTH-1:0] term;
        logic signed [WIDTH-1:0] held;

        if (i == 0) begin : g_first
          assign incoming = '0;
        end else begin : g_next
          assign incoming = WIDTH'(partial[i - 1]);
        end

        assign term = WIDTH'(pair_source[1 - lane][1 - part]);

        always_ff @(posedge chain_clk) begin
          if (rst)
            held <= '0;
          else if (SIGN < 0)
            held <= incoming - term;
          else
            held <= incoming + term;
        end

        assign partial[i] = P_WIDTH'(held);
      end

      assign pair_sum[lane][part] = partial[P_STAGES - 1];
    end
  end

  // Power terms e, one per valid clock
  logic [9:0]  power_lane [2];
  logic [10:0] power_term;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++)
      power_lane[lane] <= 10'(power_abs[lane][0]) + 10'(power_abs[lane][1]);
    power_term <= 11'(power_lane[0]) + 11'(power_lane[1]);
  end

  // Power of each third of the hypothesis, third 2 being the newest 15 valid
  // clocks. The line is not cleared at reset, so a tap counts as zero until
  // the line has shifted past it after the reset.
  logic power_clk;

  fsync_icg u_power_icg (
    .clk      (clk),
    .enable   (valid[5]),
    .in_reset (rst),
    .scan_en  (scan_en),
    .gclk     (power_clk)
  );

  logic [10:0] power_line [3 * THIRD];
  logic [5:0]  power_fill;
  logic [10:0] power_leaving [3];
  logic [13:0] third [3];

  always_ff @(posedge power_clk) begin
    power_line[0] <= power_term;
    for (int tap = 1; tap < 3 * THIRD; tap++)
      power_line[tap] <= power_line[tap - 1];
  end

  for (genvar part = 0; part < 3; part++) begin : g_leaving
    assign power_leaving[part] = (power_fill >= 6'((part + 1) * THIRD)) ? power_line[(part + 1) * THIRD - 1] : '0;
  end

  always_ff @(posedge power_clk) begin
    if (rst) begin
      power_fill <= '0;
      for (int part = 0; part < 3; part++)
        third[part] <= '0;
    end else begin
      if (power_fill < 6'(3 * THIRD))
        power_fill <= power_fill + 6'd1;
      third[2] <= third[2] + 14'(power_term) - 14'(power_leaving[0]);
      third[1] <= third[1] + 14'(power_leaving[0]) - 14'(power_leaving[1]);
      third[0] <= third[0] + 14'(power_leaving[1]) - 14'(power_leaving[2]);
    end
  end

  // E = 17 times the largest third, which keeps the scale of THRESHOLD
  logic [13:0] third_max;
  logic [17:0] power;

  always_comb begin
    third_max = third[0];
    if (third[1] > third_max)
      third_max = third[1];
    if (third[2] > third_max)
      third_max = third[2];
  end

  always_ff @(posedge clk)
    power <= {third_max, 4'd0} + 18'(third_max);

  // Threshold in force when the pair was captured
  logic [7:0] threshold_delay [1:7];
  logic [3:0] window_delay [1:10];

  always_ff @(posedge clk) begin
    threshold_delay[1] <= threshold;
    for (int stage = 2; stage <= 7; stage++)
      threshold_delay[stage] <= threshold_delay[stage - 1];
    window_delay[1] <= window;
    for (int stage = 2; stage <= 10; stage++)
      window_delay[stage] <= window_delay[stage - 1];
  end

  // T E, below 2^26 because E stays under 2^18
  logic [25:0] threshold_power;

  always_ff @(posedge clk)
    threshold_power <= 26'(threshold_delay[7]) * 26'(power);

  // Magnitudes: correlation 0 is P, 1 to SPANS are C_n
  localparam int CORRS = SPANS + 1;

  logic [P_WIDTH-2:0] abs_x [2][CORRS];
  logic [P_WIDTH-2:0] abs_y [2][CORRS];
  logic               x_larger [2][CORRS];
  logic [P_WIDTH-1:0] mag_x_major [2][CORRS];
  logic [P_WIDTH-1:0] mag_y_major [2][CORRS];

  for (genvar lane = 0; lane < 2; lane++) begin : g_mag
    for (genvar corr = 0; corr < CORRS; corr++) begin : g_corr
      logic signed [P_WIDTH-1:0] x;
      logic signed [P_WIDTH-1:0] y;

      if (corr == 0) begin : g_pair_corr
        assign x = pair_sum[lane][0];
        assign y = pair_sum[lane][1];
      end else begin : g_sof_corr
        assign x = P_WIDTH'(sof_sum[corr][lane][0]);
        assign y = P_WIDTH'(sof_sum[corr][lane][1]);
      end

      always_ff @(posedge clk) begin
        abs_x[lane][corr] <= (P_WIDTH-1)'(x < 0 ? -x : x);
        abs_y[lane][corr] <= (P_WIDTH-1)'(y < 0 ? -y : y);
        x_larger[lane][corr] <= abs_x[lane][corr] >= abs_y[lane][corr];
        mag_x_major[lane][corr] <= P_WIDTH'(abs_x[lane][corr]) + P_WIDTH'(abs_y[lane][corr] >> 1);
        mag_y_major[lane][corr] <= P_WIDTH'(abs_y[lane][corr]) + P_WIDTH'(abs_x[lane][corr] >> 1);
      end
    end
  end

  // Metric M as a two-level sum of the magnitudes
  logic [METRIC_WIDTH-1:0] metric_low [2];
  logic [METRIC_WIDTH-1:0] metric_high [2];
  logic [METRIC_WIDTH-1:0] metric [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_metric
    logic [METRIC_WIDTH-1:0] mag [4];

    for (genvar corr = 0; corr < 4; corr++) begin : g_corr
      if (corr < CORRS) begin : g_used
        assign mag[corr] = METRIC_WIDTH'(x_larger[lane][corr] ? mag_x_major[lane][corr] : mag_y_major[lane][corr]);
      end else begin : g_unused
        assign mag[corr] = '0;
      end
    end

    always_ff @(posedge clk) begin
      metric_low[lane] <= mag[0] + mag[1];
      metric_high[lane] <= mag[2] + mag[3];
      metric[lane] <= metric_low[lane] + metric_high[lane];
    end
  end

  // C_1 and P travel along with their metric
  localparam int CARRY = 5;

  logic signed [C_WIDTH-1:0] carry_c1 [CARRY][2][2];
  logic signed [P_WIDTH-1:0] carry_p [CARRY][2][2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int part = 0; part < 2; part++) begin
        carry_c1[0][lane][part] <= sof_sum[1][lane][part];
        carry_p[0][lane][part] <= pair_sum[lane][part];
        for (int stage = 1; stage < CARRY; stage++) begin
          carry_c1[stage][lane][part] <= carry_c1[stage - 1][lane][part];
          carry_p[stage][lane][part] <= carry_p[stage - 1][lane][part];
        end
      end
    end
  end

  // Threshold test 1024 M > T E, and lane choice
  logic [1:0]              pass_test;
  logic                    lane0_larger;
  logic [METRIC_WIDTH-1:0] test_metric [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      pass_test[lane] <= {metric[lane], 10'd0} > threshold_power;
      test_metric[lane] <= metric[lane];
    end
    lane0_larger <= metric[0] >= metric[1];
  end

  // Correlator outputs. Bit 0 and the l0 values belong to hypothesis s - 88,
  // bit 1 and l1 to s - 89. The index starts one step below zero, so the first
  // valid clock updated reset reads 0.
  logic [METRIC_WIDTH-1:0] best_metric;
  logic                    best_pass;
  logic                    best_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
      corr_index <= 24'hFFFFFE;
    end else begin
      corr_valid <= valid[9];
      if (valid[9])
        corr_index <= corr_index + 24'd2;
    end
  end

  always_ff @(posedge clk) begin
    corr_pass <= pass_test;
    best_metric <= lane0_larger ? test_metric[0] : test_metric[1];
    best_pass <= lane0_larger ? pass_test[0] : pass_test[1];
    best_lane <= !lane0_larger;
  end

  logic signed [C_WIDTH-1:0] out_c1 [2][2];
  logic signed [P_WIDTH-1:0] out_p [2][2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int part = 0; part < 2; part++) begin
        out_c1[lane][part] <= carry_c1[CARRY - 1][lane][part];
        out_p[lane][part] <= carry_p[CARRY - 1][lane][part];
      end
    end
  end

  assign corr_c1_l0_re = 16'(out_c1[0][0]);
  assign corr_c1_l0_im = 16'(out_c1[0][1]);
  assign corr_c1_l1_re = 16'(out_c1[1][0]);
  assign corr_c1_l1_im = 16'(out_c1[1][1]);
  assign corr_p_l0_re = 16'(out_p[0][0]);
  assign corr_p_l0_im = 16'(out_p[0][1]);
  assign corr_p_l1_re = 16'(out_p[1][0]);
  assign corr_p_l1_im = 16'(out_p[1][1]);

  // Peak tracker
  logic                    held;
  logic [METRIC_WIDTH-1:0] held_metric;
  logic [3:0]              held_age;
  logic [3:0]              age_next;
  logic [3:0]              window_length;
  logic                    take;
  logic signed [C_WIDTH-1:0] held_c1 [2];
  logic signed [P_WIDTH-1:0] held_p [2];

  assign take = corr_valid && best_pass && (!held || best_metric > held_metric);
  assign age_next = held_age + 4'd1;
  assign window_length = (window_delay[10] == 4'd0) ? 4'd1 : window_delay[10];

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      held_age <= 4'd0;
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= 1'b0;
      if (take) begin
        held <= 1'b1;
        held_age <= 4'd0;
      end else if (corr_valid && held) begin
        held_age <= age_next;
        if (age_next >= window_length) begin
          held <= 1'b0;
          cand_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      held_metric <= best_metric;
      cand_index <= corr_index - (best_lane ? 24'd89 : 24'd88);
      for (int part = 0; part < 2; part++) begin
        held_c1[part] <= out_c1[best_lane][part];
        held_p[part] <= out_p[best_lane][part];
      end
    end
  end

  assign cand_c1_re = 16'(held_c1[0]);
  assign cand_c1_im = 16'(held_c1[1]);
  assign cand_p_re = 16'(held_p[0]);
  assign cand_p_im = 16'(held_p[1]);

endmodule

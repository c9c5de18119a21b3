// Derotation multiply of one lane, four clocks from (I, Q, c, s) to the
// saturated result
module fsync_rot_lane (
  input  logic        clk,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [11:0] cos_value,
  input  logic [11:0] sin_value,
  output logic [11:0] result_i,
  output logic [11:0] result_q
);

  // Half products, each 12 x 12 product split at bit 6 of the table value
  logic signed [12:0] i_wide;
  logic signed [12:0] q_wide;
  logic signed [6:0]  cos_high;
  logic signed [6:0]  cos_low;
  logic signed [6:0]  sin_high;
  logic signed [6:0]  sin_low;

  assign i_wide = {sample_i[11], sample_i};
  assign q_wide = {sample_q[11], sample_q};
  assign cos_high = {cos_value[11], cos_value[11:6]};
  assign cos_low = {1'b0, cos_value[5:0]};
  assign sin_high = {sin_value[11], sin_value[11:6]};
  assign sin_low = {1'b0, sin_value[5:0]};

  logic signed [19:0] ic_high;
  logic signed [19:0] ic_low;
  logic signed [19:0] qs_high;
  logic signed [19:0] qs_low;
  logic signed [19:0] qc_high;
  logic signed [19:0] qc_low;
  logic signed [19:0] is_high;
  logic signed [19:0] is_low;

  always_ff @(posedge clk) begin
    ic_high <= 20'(i_wide * cos_high);
    ic_low <= 20'(i_wide * cos_low);
    qs_high <= 20'(q_wide * sin_high);
    qs_low <= 20'(q_wide * sin_low);
    qc_high <= 20'(q_wide * cos_high);
    qc_low <= 20'(q_wide * cos_low);
    is_high <= 20'(i_wide * sin_high);
    is_low <= 20'(i_wide * sin_low);
  end

  // Products, with the rounding constant folded into I c and Q c
  logic signed [24:0] ic_product;
  logic signed [24:0] qs_product;
  logic signed [24:0] qc_product;
  logic signed [24:0] is_product;

  always_ff @(posedge clk) begin
    ic_product <= (25'(ic_high) <<< 6) + 25'(ic_low) + 25'sd1024;
    qs_product <= (25'(qs_high) <<< 6) + 25'(qs_low);
    qc_product <= (25'(qc_high) <<< 6) + 25'(qc_low) + 25'sd1024;
    is_product <= (25'(is_high) <<< 6) + 25'(is_low);
  end

  // Sums, shifted by 11
  logic [13:0] sum_i;
  logic [13:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= 14'((ic_product + qs_product) >>> 11);
    sum_q <= 14'((qc_product - is_product) >>> 11);
  end

  // Saturate to 12 bits
  function automatic logic [11:0] saturate(input logic [13:0] shifted);
    if (shifted[13:11] == 3'b000 || shifted[13:11] == 3'b111)
      return shifted[11:0];
    else if (shifted[13])
      return 12'h800;
    else
      return 12'h7FF;
  endfunction

  always_ff @(posedge clk) begin
    result_i <= saturate(sum_i);
    result_q <= saturate(sum_q);
  end

endmodule

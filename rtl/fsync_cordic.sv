// Vectoring CORDIC: 16-bit phase of a 24-bit pair, one iteration per clock.
// A start loads the pair, folding the left half-plane onto the right, and the
// angle with done follows 15 clocks later. The last of the 16 iterations adds
// an angle step of 0, so it is left out and the result is the same.
module fsync_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [23:0] x_in,
  input  logic [23:0] y_in,
  output logic        done,
  output logic [15:0] angle
);

  localparam int LAST_STEP = 14;

  // Angle steps round(atan(2^-i) 65536 / (2 pi))
  function automatic logic [15:0] angle_step(input logic [3:0] step);
    case (step)
      4'd0: return 16'd8192;
      4'd1: return 16'd4836;
      4'd2: return 16'd2555;
      4'd3: return 16'd1297;
      4'd4: return 16'd651;
      4'd5: return 16'd326;
      4'd6: return 16'd163;
      4'd7: return 16'd81;
      4'd8: return 16'd41;
      4'd9: return 16'd20;
      4'd10: return 16'd10;
      4'd11: return 16'd5;
      4'd12: return 16'd3;
      4'd13: return 16'd1;
      4'd14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  // Control
  logic       running;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= running && step == 4'(LAST_STEP);
      if (start)
        running <= 1'b1;
      else if (step == 4'(LAST_STEP))
        running <= 1'b0;
    end
  end

  logic [LAST_STEP:0] step_hot;

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 4'd0;
      step_hot <= 15'd1;
    end else if (running) begin
      step <= step + 4'd1;
      step_hot <= step_hot << 1;
    end
  end

  // Datapath. Both directions are added in parallel and the sign of y picks
  // one, which keeps the conditional invert out of the path, and the shift is
  // selected by a one-hot copy of the step. Each 27-bit sum is a carry-select
  // add of a 14-bit low half and a 13-bit high half, so no carry runs the
  // full width in one clock.
  logic signed [26:0] x;
  logic signed [26:0] y;
  logic signed [26:0] x_start;
  logic signed [26:0] y_start;
  logic signed [26:0] x_shifted;
  logic signed [26:0] y_shifted;
  logic signed [26:0] x_up;
  logic signed [26:0] x_down;
  logic signed [26:0] y_up;
  logic signed [26:0] y_down;
  logic [15:0]        angle_up;
  logic [15:0]        angle_down;

  function automatic logic [26:0] split_add(input logic [26:0] left, input logic [26:0] right, input logic subtract);
    logic [26:0] operand;
    logic [14:0] low;
    logic [12:0] high_without;
    logic [12:0] high_with;
    operand = subtract ? ~right : right;
    low = 15'(left[13:0]) + 15'(operand[13:0]) + 15'(subtract);
    high_without = left[26:14] + operand[26:14];
    high_with = left[26:14] + operand[26:14] + 13'd1;
    return {low[14] ? high_with : high_without, low[13:0]};
  endfunction

  assign x_start = 27'(signed'(x_in));
  assign y_start = 27'(signed'(y_in));

  logic signed [26:0] x_candidate [LAST_STEP + 1];
  logic signed [26:0] y_candidate [LAST_STEP + 1];

  always_comb begin
    x_shifted = '0;
    y_shifted = '0;
    for (int j = 0; j <= LAST_STEP; j++) begin
      x_candidate[j] = x >>> j;
      y_candidate[j] = y >>> j;
      if (step_hot[j]) begin
        x_shifted = x_shifted | x_candidate[j];
        y_shifted = y_shifted | y_candidate[j];
      end
    end
  end

  assign x_up = split_add(x, y_shifted, 1'b0);
  assign x_down = split_add(x, y_shifted, 1'b1);
  assign y_up = split_add(y, x_shifted, 1'b0);
  assign y_down = split_add(y, x_shifted, 1'b1);
  assign angle_up = angle + angle_step(step);
  assign angle_down = angle - angle_step(step);

  always_ff @(posedge clk) begin
    if (start) begin
      if (x_start < 0) begin
        x <= -x_start;
        y <= -y_start;
        angle <= 16'd32768;
      end else begin
        x <= x_start;
        y <= y_start;
        angle <= 16'd0;
      end
    end else if (running) begin
      if (y >= 0) begin
        x <= x_up;
        y <= y_down;
        angle <= angle_up;
      end else begin
        x <= x_down;
        y <= y_up;
        angle <= angle_down;
      end
    end
  end

endmodule

// Sine and cosine of a 10-bit phase from the quarter-wave table, two clocks
module fsync_sine (
  input  logic               clk,
  input  logic [9:0]         phase,
  output logic signed [11:0] cos_value,
  output logic signed [11:0] sin_value
);

  // Quarter and table addresses
  logic [1:0] quadrant;
  logic [8:0] near_address;
  logic [8:0] far_address;

  always_ff @(posedge clk) begin
    quadrant <= phase[9:8];
    near_address <= {1'b0, phase[7:0]};
    far_address <= 9'd256 - {1'b0, phase[7:0]};
  end

  // Lookup
  logic [10:0] near_value;
  logic [10:0] far_value;

  fsync_sine_rom u_near_rom (
    .address (near_address),
    .value   (near_value)
  );

  fsync_sine_rom u_far_rom (
    .address (far_address),
    .value   (far_value)
  );

  // Symmetry
  logic signed [11:0] near_signed;
  logic signed [11:0] far_signed;

  assign near_signed = signed'({1'b0, near_value});
  assign far_signed = signed'({1'b0, far_value});

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        sin_value <= near_signed;
        cos_value <= far_signed;
      end
      2'd1: begin
        sin_value <= far_signed;
        cos_value <= -near_signed;
      end
      2'd2: begin
        sin_value <= -near_signed;
        cos_value <= -far_signed;
      end
      default: begin
        sin_value <= -far_signed;
        cos_value <= near_signed;
      end
    endcase
  end

endmodule

// Simulation model of the fakeram7_256x32 macro, with a write that replaces the word
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule

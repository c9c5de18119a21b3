// Four-state models of the three kit cells that the RTL instantiates

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  reg state;

  // SETN wins when both are low, as in the kit's table. An unknown clear or
  // preset makes the state unknown instead of being read as inactive.
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (SETN === 1'b0)
      state <= 1'b0;
    else if (RESETN === 1'b0)
      state <= 1'b1;
    else if (SETN !== 1'b1 || RESETN !== 1'b1)
      state <= 1'bx;
    else
      state <= ~D;
  end

  assign QN = state;
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  reg state;

  always @(posedge CLK)
    state <= ~D;

  assign QN = state;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      enable_latch = ENA | SE;
    else if (CLK !== 1'b1)
      enable_latch = 1'bx;
  end

  assign GCLK = CLK & enable_latch;
endmodule

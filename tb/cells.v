// Edge-triggered models of the kit cells in the wrappers, for local simulation

module DFFHQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  CLK
);
  reg state;

  always @(posedge CLK) begin
    state <= D;
  end

  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable_latched;

  // transparent while the clock is low
  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

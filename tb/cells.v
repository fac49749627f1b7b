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

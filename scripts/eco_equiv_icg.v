// Models of the ASAP7 integrated clock gates, which the Liberty reader cannot
// build from their state table. The cell's latch is open while CLK is low, so
// GCLK only ever sees the enable (ENA or SE) that it held at the rising edge.
// We model it as a flop on that edge: GCLK is the same for every clock, and
// the model has no loop through the open latch, which the two-clock model
// would otherwise build between a gated clock and the flops behind it.

`define ECO_EQUIV_ICG(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(posedge CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`ECO_EQUIV_ICG(ICGx1_ASAP7_75t_R)
`ECO_EQUIV_ICG(ICGx2_ASAP7_75t_R)
`ECO_EQUIV_ICG(ICGx2p67DC_ASAP7_75t_R)
`ECO_EQUIV_ICG(ICGx3_ASAP7_75t_R)
`ECO_EQUIV_ICG(ICGx4DC_ASAP7_75t_R)
`ECO_EQUIV_ICG(ICGx4_ASAP7_75t_R)
`ECO_EQUIV_ICG(ICGx5_ASAP7_75t_R)
`ECO_EQUIV_ICG(ICGx5p33DC_ASAP7_75t_R)
`ECO_EQUIV_ICG(ICGx6p67DC_ASAP7_75t_R)
`ECO_EQUIV_ICG(ICGx8DC_ASAP7_75t_R)
`ECO_EQUIV_ICG(ICGx1_ASAP7_75t_L)
`ECO_EQUIV_ICG(ICGx2_ASAP7_75t_L)
`ECO_EQUIV_ICG(ICGx2p67DC_ASAP7_75t_L)
`ECO_EQUIV_ICG(ICGx3_ASAP7_75t_L)
`ECO_EQUIV_ICG(ICGx4DC_ASAP7_75t_L)
`ECO_EQUIV_ICG(ICGx4_ASAP7_75t_L)
`ECO_EQUIV_ICG(ICGx5_ASAP7_75t_L)
`ECO_EQUIV_ICG(ICGx5p33DC_ASAP7_75t_L)
`ECO_EQUIV_ICG(ICGx6p67DC_ASAP7_75t_L)
`ECO_EQUIV_ICG(ICGx8DC_ASAP7_75t_L)

// Two-stage synchronizer for one level signal
module sync_2ff (
  input  clk,
  input  d,
  output q
);

  wire stage1_n;

  // No reset on either stage: the chain flushes from its source within two
  // cycles, and in the reset synchronizer the reset is the data itself.
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  // The second inversion restores the polarity.
  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (q)
  );

endmodule

// Reset synchronizer, bypassed by the pin in test mode
module reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  wire rst_n_sync;
  wire functional;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // The bypass is built from cells. Synthesis once turned an inferred mux into
  // an OA222 with a consensus term, through which the pin reached the reset
  // tree past the synchronizer even with test_mode held at 0.
  INVx1_ASAP7_75t_R u_mode (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional),
    .B2 (rst_n_sync),
    .Y  (rst_n_out)
  );

endmodule

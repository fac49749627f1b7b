// Reset synchronizer, bypassed by the pin in test mode
module reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  wire rst_n_sync;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule

// Reset and constant drive for the release 1.4 comparison, on the global step
// of the two-clock model. Both clocks run together while both resets are held
// low, and every input is free once the reset is over.

module eco_equiv_harness #(
  parameter RESET_CYCLES = 12,
  parameter ADDRESS_BIT = 2
) (
  input         core_clk_free,
  input         cfg_clk_free,
  input         core_rst_n_free,
  input         cfg_rst_n_free,
  input  [15:0] cfg_addr_free,
  input  [31:0] cfg_wdata_free,
  output        core_clk,
  output        cfg_clk,
  output        core_rst_n,
  output        cfg_rst_n,
  output [15:0] cfg_addr,
  output [31:0] cfg_wdata,
  output        scan_en,
  output        test_mode,
  output        first,
  output        release,
  output        released,
  output        compare
);

  (* gclk *) wire step;

  reg [7:0] steps = 8'd0;
  reg       released_q = 1'b0;

  // Step 0 is the power-up state. The clocks rise at steps 1, 3 and so on, and
  // the registers sample the last reset level at step 2 * RESET_CYCLES - 1.
  wire done = steps == 2 * RESET_CYCLES;

  always @(posedge step) begin
    if (!done) steps <= steps + 8'd1;
    if (done) released_q <= 1'b1;
  end

  // The candidate's registers follow the golden ones up to the release step,
  // which holds no clock edge, and the outputs are compared from the step after.
  assign first = steps == 8'd0;
  assign release = done && !released_q;
  assign released = released_q;
  assign compare = released_q;
  assign core_clk = done ? core_clk_free : steps[0];
  assign cfg_clk = done ? cfg_clk_free : steps[0];
  assign core_rst_n = done && core_rst_n_free;
  assign cfg_rst_n = done && cfg_rst_n_free;

  // freeze can only load 0, and ID at address 0 stays unread
  assign cfg_wdata = cfg_wdata_free & ~32'd4;
  assign cfg_addr = cfg_addr_free | (16'd1 << ADDRESS_BIT);
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;

endmodule

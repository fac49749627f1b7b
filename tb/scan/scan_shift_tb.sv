// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int CHECK_BITS = 400;
  localparam int MAX_LENGTH = 8192;
  localparam real PERIOD = 10.0;

  // shift mode clocks, 100 MHz each, never edge-aligned
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #(PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  weaver_dmvr dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (1'b1),
    .cmd_valid  (1'b0),
    .cmd_data   (96'd0),
    .cmd_ready  (),
    .win0_valid (1'b0),
    .win0_data  (64'd0),
    .win0_ready (),
    .win1_valid (1'b0),
    .win1_data  (64'd0),
    .win1_ready (),
    .pred_valid (),
    .pred_data  (),
    .pred_ready (1'b0),
    .mv_valid   (),
    .mv_data    (),
    .mv_ready   (1'b0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (16'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // chain lengths and polarities traced from the netlist
  int  chain_length [CHAINS];
  bit  chain_invert [CHAINS];
  int  longest = 0;
  bit  setup_done = 1'b0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain]))
        $fatal(1, "no +chain_length%0d", chain);
      if (!$value$plusargs($sformatf("chain_invert%0d=%%d", chain), invert))
        $fatal(1, "no +chain_invert%0d", chain);
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH)
        $fatal(1, "chain %0d length %0d out of range", chain, chain_length[chain]);
      chain_invert[chain] = invert[0];
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    setup_done = 1'b1;
  end

  // per chain: drive a pseudo-random pattern, compare the output one length later
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int early_lag_hits [CHAINS];
  int late_lag_hits [CHAINS];
  bit chain_finished [CHAINS];
  int failures = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = (chain < CORE_CHAINS) ? core_clk : cfg_clk;
    bit  history [0:MAX_LENGTH + CHECK_BITS + 4];
    logic [15:0] lfsr = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    int  edges = 0;

    always @(posedge clock) edges <= edges + 1;

    // Sample before the next rising edge, then drive the next bit.
    always @(negedge clock) begin
      if (setup_done && !chain_finished[chain]) begin
        int length;
        logic expected;
        length = chain_length[chain];
        if (edges >= length) begin
          expected = history[edges - length] ^ chain_invert[chain];
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 3)
              $display("chain %0d: scan_out unknown after %0d edges", chain, edges);
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d: scan_out %b after %0d edges, expected %b", chain, scan_out[chain], edges, expected);
          end
          if (edges - length >= 1 && scan_out[chain] !== (history[edges - length - 1] ^ chain_invert[chain]))
            late_lag_hits[chain]++;
          if (scan_out[chain] !== (history[edges - length + 1] ^ chain_invert[chain]))
            early_lag_hits[chain]++;
          checked[chain]++;
          if (checked[chain] >= CHECK_BITS) chain_finished[chain] = 1'b1;
        end
        history[edges] = lfsr[0];
        scan_in[chain] <= lfsr[0];
        lfsr <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  // result
  initial begin
    wait (setup_done);
    fork
      begin
        for (int chain = 0; chain < CHAINS; chain++) wait (chain_finished[chain]);
      end
      begin
        #(PERIOD * (longest + CHECK_BITS + 20));
        $display("time-out: not every chain finished its check");
      end
    join_any
    disable fork;

    begin
      $display("chain  length  polarity  checked  mismatches  unknown");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("%5d  %6d  %8s  %7d  %10d  %7d", chain, chain_length[chain],
                 chain_invert[chain] ? "inverted" : "plain", checked[chain], mismatches[chain], unknowns[chain]);
        if (checked[chain] < CHECK_BITS || mismatches[chain] != 0 || unknowns[chain] != 0) failures++;
        // The pattern must tell the length from its neighbours, or a chain one flop off would pass.
        if (early_lag_hits[chain] == 0 || late_lag_hits[chain] == 0) begin
          $display("chain %0d: pattern does not separate lags %0d and %0d", chain,
                   chain_length[chain] - 1, chain_length[chain] + 1);
          failures++;
        end
      end
      if (failures != 0) $error("SCAN SHIFT FAIL: %0d chain checks failed", failures);
      else $display("SCAN SHIFT PASS: %0d chains, %0d bits checked on each", CHAINS, CHECK_BITS);
    end
    $finish;
  end

endmodule

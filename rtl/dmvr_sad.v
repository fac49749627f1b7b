// Mirrored SAD of the DMVR search.
// Each half-row pair from the bilinear units carries list 0 row y+dy and list 1
// row y-dy for eight output columns. We form the 40 absolute differences of
// the five dx offsets, add them per dx and accumulate into the five costs of
// that dy. The pairs arrive in the order dy = -2..2 for every even row y, so
// during the last even row each dy row of costs becomes final in turn and
// sad_valid marks it. An 8-wide subblock sends only the left half of a row,
// so its final rows come one a cycle instead of every second cycle.
module dmvr_sad (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          start,
  input          w8,
  input          h8,
  input          bil_valid,
  input          bil_last,
  input  [119:0] bil_data0,
  input  [119:0] bil_data1,
  output         sad_last,
  output reg     sad_valid,
  output [424:0] sad_list
);

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign sad_last = bil_valid && bil_last;

  // subblock shape
  reg w8_q;
  reg h8_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      w8_q <= 1'b0;
      h8_q <= 1'b0;
    end else if (start) begin
      w8_q <= w8;
      h8_q <= h8;
    end
  end

  // order of the half-row pairs
  reg       half;
  reg [2:0] pair_dy;
  reg [2:0] group;

  wire       row_done = half || w8_q;
  wire [2:0] last_group = h8_q ? 3'd3 : 3'd7;

  always @(posedge clk) begin
    if (!rst_n_q || start) begin
      half <= 1'b0;
      pair_dy <= 3'd0;
      group <= 3'd0;
    end else if (bil_valid) begin
      half <= !half && !w8_q;
      if (row_done) begin
        if (pair_dy == 3'd4) begin
          pair_dy <= 3'd0;
          group <= group + 3'd1;
        end else begin
          pair_dy <= pair_dy + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n_q && bil_valid) begin
      assert (bil_last == (row_done && pair_dy == 3'd4 && group == last_group)) else $error("bilinear pairs out of order");
    end
  end

  // pipeline control
  reg [1:0] stage_valid;
  reg [1:0] stage_final;
  reg [2:0] input_dy;
  reg [2:0] sum_dy;
  reg       busy;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      stage_valid <= 2'd0;
      stage_final <= 2'd0;
      input_dy <= 3'd0;
      sum_dy <= 3'd0;
      sad_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], bil_valid};
      stage_final <= {stage_final[0], bil_valid && row_done && group == last_group};
      input_dy <= pair_dy;
      sum_dy <= input_dy;
      sad_valid <= stage_valid[1] && stage_final[1];
    end
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (stage_valid[1] && stage_final[1] && sum_dy == 3'd4) begin
      busy <= 1'b0;
    end
  end

  // clock gate
  wire gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // The last costs leave two cycles after sad_last, so the gate is closed
  // from the third cycle after it to the next start.
  reg [1:0] last_delay;
  reg       gate_idle;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      last_delay <= 2'd0;
      gate_idle <= 1'b1;
    end else begin
      last_delay <= {last_delay[0], sad_last};
      if (start) begin
        gate_idle <= 1'b0;
      end else if (last_delay[1]) begin
        gate_idle <= 1'b1;
      end
    end
  end

  always @(posedge gclk) begin
    if (rst_n_q && !scan_en) begin
      assert (!gate_idle || start) else $error("SAD clock running while idle");
    end
  end

  // input registers, next to the long wires from both bilinear units
  reg [119:0] sample0;
  reg [119:0] sample1;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      sample0 <= 120'd0;
      sample1 <= 120'd0;
    end else begin
      sample0 <= bil_data0;
      sample1 <= bil_data1;
    end
  end

  // Absolute differences, added in pairs of neighbouring columns. Sample j
  // of a half lies two columns left of output column j, so output column k
  // with offset dx reads list 0 sample k+2+dx and list 1 sample k+2-dx.
  function automatic [9:0] absolute_difference;
    input [9:0] a;
    input [9:0] b;
    begin
      absolute_difference = (a >= b) ? a - b : b - a;
    end
  endfunction

  reg [219:0] pair_sum;
  integer dx;
  integer m;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      pair_sum <= 220'd0;
    end else begin
      for (dx = 0; dx < 5; dx = dx + 1) begin
        for (m = 0; m < 4; m = m + 1) begin
          pair_sum[44*dx+11*m +: 11] <=
            {1'b0, absolute_difference(sample0[10*(2*m+dx) +: 10], sample1[10*(2*m+4-dx) +: 10])}
            + {1'b0, absolute_difference(sample0[10*(2*m+1+dx) +: 10], sample1[10*(2*m+5-dx) +: 10])};
        end
      end
    end
  end

  // Accumulators, entry 5*(dy+2) + (dx+2). The largest cost is
  // 8 x 16 x 1023 = 130,944, which fits 17 bits.
  wire [424:0] cost;
  reg  [84:0]  cost_row;
  integer a;

  always @(*) begin
    case (sum_dy)
      3'd0:    cost_row = cost[84:0];
      3'd1:    cost_row = cost[169:85];
      3'd2:    cost_row = cost[254:170];
      3'd3:    cost_row = cost[339:255];
      default: cost_row = cost[424:340];
    endcase
  end

  reg [84:0] row_update;

  always @(*) begin
    for (a = 0; a < 5; a = a + 1) begin
      row_update[17*a +: 17] = cost_row[17*a +: 17]
                             + {6'd0, pair_sum[44*a +: 11]} + {6'd0, pair_sum[44*a+11 +: 11]}
                             + {6'd0, pair_sum[44*a+22 +: 11]} + {6'd0, pair_sum[44*a+33 +: 11]};
    end
  end

  // One gate for each row of costs, open while the row clears or adds.
  genvar row;

  generate
    for (row = 0; row < 5; row = row + 1) begin : g_cost_row
      localparam [2:0] ROW = row;

      reg  [84:0] row_cost;
      wire        row_add = stage_valid[1] && sum_dy == ROW;
      wire [84:0] row_next = (!rst_n_q || start) ? 85'd0 : row_add ? row_update : row_cost;
      wire        cost_enable = !rst_n_q || start || row_add;
      wire        cost_clock;

      clock_gate u_cost_gate (
        .clk         (gclk),
        .enable      (cost_enable),
        .test_enable (scan_en),
        .gclk        (cost_clock)
      );

      always @(posedge cost_clock) begin
        row_cost <= row_next;
      end

      always @(posedge gclk) begin
        if (rst_n_q !== 1'bx && !scan_en) begin
          if (!cost_enable) begin
            assert (row_next === row_cost) else $error("SAD cost row changes behind its closed gate");
          end
        end
      end

      assign cost[85*row +: 85] = row_cost;
    end
  endgenerate

  assign sad_list = cost;

endmodule

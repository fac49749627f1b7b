// DMVR decision from the 25 mirrored costs.
// The costs arrive one dy row at a time, two cycles apart (one for an 8-wide
// subblock), and we keep a running minimum over them in raster order. The
// centre cost is reduced by a quarter and takes priority over every other
// offset, and the early exit keeps the centre when that cost is below the
// subblock's sample count. The error surface of the best candidate before the
// dy = 2 row starts in the cycle that row arrives, because a minimum found in
// that row lies on the edge and needs no division. An 8x8 CU is not searched
// and gets the forced result (no offset, no BDOF) five cycles after start.
module dmvr_refine (
  input            clk,
  input            rst_n,
  input            scan_en,
  input            start,
  input            w8,
  input            h8,
  input            forced,
  input            dmvr_en,
  input            bdof_en,
  input            sad_valid,
  input  [424:0]   sad_list,
  output reg       done,
  output reg [6:0] dx,
  output reg [6:0] dy,
  output reg       sb_bdof_en,
  output reg       early_exit
);

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // control
  reg [2:0] cost_row;
  reg       busy;
  reg [3:0] finish_step;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      cost_row <= 3'd0;
      busy <= 1'b0;
      finish_step <= 4'd0;
      done <= 1'b0;
    end else begin
      finish_step <= {finish_step[2:0], (sad_valid && cost_row == 3'd4) || (start && forced)};
      done <= finish_step[3];
      if (start) begin
        cost_row <= 3'd0;
      end else if (sad_valid) begin
        cost_row <= cost_row + 3'd1;
      end
      if (sad_valid || (start && forced)) begin
        busy <= 1'b1;
      end else if (finish_step[3]) begin
        busy <= 1'b0;
      end
    end
  end

  reg sad_valid_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      sad_valid_q <= 1'b0;
    end else begin
      sad_valid_q <= sad_valid;
    end
  end

  // subblock shape and the forced result
  reg w8_q;
  reg narrow;
  reg forced_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      w8_q <= 1'b0;
      narrow <= 1'b0;
      forced_q <= 1'b0;
    end else if (start) begin
      w8_q <= w8;
      narrow <= w8 || h8;
      forced_q <= forced;
    end
  end

  always @(posedge clk) begin
    if (rst_n_q) begin
      assert (!(sad_valid && sad_valid_q && !w8_q)) else $error("cost rows closer than two cycles");
      assert (!(sad_valid && cost_row > 3'd4)) else $error("more than five cost rows");
      assert (!(sad_valid && forced_q)) else $error("costs for a forced result");
      assert (!(start && forced && !(w8 && h8))) else $error("forced result for a searched shape");
    end
  end

  // clock gate
  wire gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || sad_valid || busy || !rst_n_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // gate closed from the cycle after done to the next start
  reg gate_idle;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      gate_idle <= 1'b1;
    end else if (start) begin
      gate_idle <= 1'b0;
    end else if (done) begin
      gate_idle <= 1'b1;
    end
  end

  always @(posedge gclk) begin
    if (rst_n_q && !scan_en) begin
      assert (!gate_idle || start) else $error("refinement clock running while idle");
    end
  end

  // subblock flags
  reg dmvr_on;
  reg bdof_on;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      dmvr_on <= 1'b0;
      bdof_on <= 1'b0;
    end else if (start) begin
      dmvr_on <= dmvr_en && !forced;
      bdof_on <= bdof_en && !forced;
    end
  end

  // reduced centre cost
  reg  [16:0] centre;
  wire [16:0] centre_raw = sad_list[17*12 +: 17];

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      centre <= 17'd0;
    end else if (sad_valid && cost_row == 3'd2) begin
      centre <= centre_raw - {2'b00, centre_raw[16:2]};
    end
  end

  // Running minimum. Candidate 0 is the best so far and wins ties, and the
  // new row follows in dx order. The centre's place in the dy = 0 row holds
  // the largest value, and the centre joins with the dy = 1 row instead,
  // where it wins when it is no larger than all six candidates. Its compares
  // run beside the others because the rows of an 8-wide subblock leave no
  // cycle between them.
  reg  [84:0]  new_row;
  reg  [101:0] candidate;
  reg  [16:0]  best_cost;
  reg  [2:0]   best_dx;
  reg  [2:0]   best_dy;
  reg  [14:0]  later_lower;
  reg  [5:0]   wins;
  reg  [16:0]  winner_cost;
  reg  [2:0]   winner_dx;
  reg  [5:0]   centre_lower;
  reg          centre_wins;
  integer      p;
  integer      q;
  integer      pair;

  always @(*) begin
    case (cost_row)
      3'd0:    new_row = sad_list[84:0];
      3'd1:    new_row = sad_list[169:85];
      3'd2:    new_row = {sad_list[254:221], 17'h1ffff, sad_list[203:170]};
      3'd3:    new_row = sad_list[339:255];
      default: new_row = sad_list[424:340];
    endcase
    candidate = {new_row, best_cost};

    pair = 0;
    for (p = 0; p < 6; p = p + 1) begin
      for (q = p + 1; q < 6; q = q + 1) begin
        later_lower[pair] = candidate[17*q +: 17] < candidate[17*p +: 17];
        pair = pair + 1;
      end
    end

    for (q = 0; q < 6; q = q + 1) begin
      wins[q] = 1'b1;
    end
    pair = 0;
    for (p = 0; p < 6; p = p + 1) begin
      for (q = p + 1; q < 6; q = q + 1) begin
        if (later_lower[pair]) begin
          wins[p] = 1'b0;
        end else begin
          wins[q] = 1'b0;
        end
        pair = pair + 1;
      end
    end

    winner_cost = 17'd0;
    for (q = 0; q < 6; q = q + 1) begin
      winner_cost = winner_cost | ({17{wins[q]}} & candidate[17*q +: 17]);
    end
    winner_dx = ({3{wins[0]}} & best_dx) | ({3{wins[2]}} & 3'd1) | ({3{wins[3]}} & 3'd2)
              | ({3{wins[4]}} & 3'd3) | ({3{wins[5]}} & 3'd4);

    for (q = 0; q < 6; q = q + 1) begin
      centre_lower[q] = centre <= candidate[17*q +: 17];
    end
    centre_wins = cost_row == 3'd3 && (&centre_lower);
  end

  always @(posedge gclk) begin
    if (!rst_n_q || start) begin
      best_cost <= 17'h1ffff;
      best_dx <= 3'd0;
      best_dy <= 3'd0;
    end else if (sad_valid && centre_wins) begin
      best_cost <= centre;
      best_dx <= 3'd2;
      best_dy <= 3'd2;
    end else if (sad_valid) begin
      best_cost <= winner_cost;
      best_dx <= winner_dx;
      if (!wins[0]) begin
        best_dy <= cost_row;
      end
    end
  end

  // Neighbours of the candidate for the error surface. Only a candidate at
  // dx and dy of -1..1 uses them, so the selects cover those nine places.
  wire [424:0] surface_cost = {sad_list[424:221], centre, sad_list[203:0]};
  reg  [84:0]  best_row;
  reg  [84:0]  best_column;
  reg  [16:0]  left_cost;
  reg  [16:0]  right_cost;
  reg  [16:0]  upper_cost;
  reg  [16:0]  lower_cost;
  integer      r;

  always @(*) begin
    case (best_dy)
      3'd1:    best_row = surface_cost[169:85];
      3'd2:    best_row = surface_cost[254:170];
      default: best_row = surface_cost[339:255];
    endcase
    for (r = 0; r < 5; r = r + 1) begin
      case (best_dx)
        3'd1:    best_column[17*r +: 17] = surface_cost[85*r+17 +: 17];
        3'd2:    best_column[17*r +: 17] = surface_cost[85*r+34 +: 17];
        default: best_column[17*r +: 17] = surface_cost[85*r+51 +: 17];
      endcase
    end
    case (best_dx)
      3'd1: begin
        left_cost = best_row[16:0];
        right_cost = best_row[50:34];
      end
      3'd2: begin
        left_cost = best_row[33:17];
        right_cost = best_row[67:51];
      end
      default: begin
        left_cost = best_row[50:34];
        right_cost = best_row[84:68];
      end
    endcase
    case (best_dy)
      3'd1: begin
        upper_cost = best_column[16:0];
        lower_cost = best_column[50:34];
      end
      3'd2: begin
        upper_cost = best_column[33:17];
        lower_cost = best_column[67:51];
      end
      default: begin
        upper_cost = best_column[50:34];
        lower_cost = best_column[84:68];
      end
    endcase
  end

  // Error surface, one division per axis. With a = minus - centre and
  // b = plus - centre the offset is sign(a - b) * floor(8|a - b| / (a + b)),
  // which is +-8 when a or b is 0 and 0 when both are. The quotient below 8
  // takes three restoring steps of one cycle each.
  reg [16:0] magnitude_x;
  reg [18:0] divisor_x;
  reg        positive_x;
  reg        minus_flat_x;
  reg        plus_flat_x;
  reg [16:0] magnitude_y;
  reg [18:0] divisor_y;
  reg        positive_y;
  reg        minus_flat_y;
  reg        plus_flat_y;
  reg [18:0] remainder_x;
  reg [18:0] remainder_y;
  reg [1:0]  quotient_x;
  reg [1:0]  quotient_y;
  reg [4:0]  fraction_x;
  reg [4:0]  fraction_y;

  wire [17:0] left_minus_right = {1'b0, left_cost} - {1'b0, right_cost};
  wire [16:0] right_minus_left = right_cost - left_cost;
  wire [17:0] upper_minus_lower = {1'b0, upper_cost} - {1'b0, lower_cost};
  wire [16:0] lower_minus_upper = lower_cost - upper_cost;

  wire [19:0] trial_x_first = {2'b00, magnitude_x, 1'b0} - {1'b0, divisor_x};
  wire [19:0] trial_y_first = {2'b00, magnitude_y, 1'b0} - {1'b0, divisor_y};
  wire [19:0] trial_x = {remainder_x, 1'b0} - {1'b0, divisor_x};
  wire [19:0] trial_y = {remainder_y, 1'b0} - {1'b0, divisor_y};

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      magnitude_x <= 17'd0;
      divisor_x <= 19'd0;
      positive_x <= 1'b0;
      minus_flat_x <= 1'b0;
      plus_flat_x <= 1'b0;
      magnitude_y <= 17'd0;
      divisor_y <= 19'd0;
      positive_y <= 1'b0;
      minus_flat_y <= 1'b0;
      plus_flat_y <= 1'b0;
    end else if (sad_valid && cost_row == 3'd4) begin
      positive_x <= !left_minus_right[17] && left_minus_right != 18'd0;
      magnitude_x <= left_minus_right[17] ? right_minus_left : left_minus_right[16:0];
      divisor_x <= {2'b00, left_cost} + {2'b00, right_cost} - {1'b0, best_cost, 1'b0};
      minus_flat_x <= left_cost == best_cost;
      plus_flat_x <= right_cost == best_cost;
      positive_y <= !upper_minus_lower[17] && upper_minus_lower != 18'd0;
      magnitude_y <= upper_minus_lower[17] ? lower_minus_upper : upper_minus_lower[16:0];
      divisor_y <= {2'b00, upper_cost} + {2'b00, lower_cost} - {1'b0, best_cost, 1'b0};
      minus_flat_y <= upper_cost == best_cost;
      plus_flat_y <= lower_cost == best_cost;
    end
  end

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      remainder_x <= 19'd0;
      remainder_y <= 19'd0;
      quotient_x <= 2'd0;
      quotient_y <= 2'd0;
    end else if (finish_step[0]) begin
      remainder_x <= trial_x_first[19] ? {1'b0, magnitude_x, 1'b0} : trial_x_first[18:0];
      remainder_y <= trial_y_first[19] ? {1'b0, magnitude_y, 1'b0} : trial_y_first[18:0];
      quotient_x <= {1'b0, !trial_x_first[19]};
      quotient_y <= {1'b0, !trial_y_first[19]};
    end else if (finish_step[1]) begin
      remainder_x <= trial_x[19] ? {remainder_x[17:0], 1'b0} : trial_x[18:0];
      remainder_y <= trial_y[19] ? {remainder_y[17:0], 1'b0} : trial_y[18:0];
      quotient_x <= {quotient_x[0], !trial_x[19]};
      quotient_y <= {quotient_y[0], !trial_y[19]};
    end
  end

  function automatic [4:0] surface_offset;
    input       minus_flat;
    input       plus_flat;
    input       positive;
    input [2:0] quotient;
    begin
      if (minus_flat && plus_flat) begin
        surface_offset = 5'd0;
      end else if (minus_flat) begin
        surface_offset = 5'b11000;
      end else if (plus_flat) begin
        surface_offset = 5'b01000;
      end else if (positive) begin
        surface_offset = {2'b00, quotient};
      end else begin
        surface_offset = 5'd0 - {2'b00, quotient};
      end
    end
  endfunction

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      fraction_x <= 5'd0;
      fraction_y <= 5'd0;
    end else if (finish_step[2]) begin
      fraction_x <= surface_offset(minus_flat_x, plus_flat_x, positive_x, {quotient_x[1:0], !trial_x[19]});
      fraction_y <= surface_offset(minus_flat_y, plus_flat_y, positive_y, {quotient_y[1:0], !trial_y[19]});
    end
  end

  // result, thresholds sbW*sbH and 2*sbW*sbH
  wire       exit_early = centre[16:8] == 9'd0 && !(narrow && centre[7]);
  wire       interior = best_dx >= 3'd1 && best_dx <= 3'd3 && best_dy >= 3'd1 && best_dy <= 3'd3;
  wire [6:0] whole_x = {best_dx - 3'd2, 4'd0};
  wire [6:0] whole_y = {best_dy - 3'd2, 4'd0};
  wire [6:0] part_x = interior ? {{2{fraction_x[4]}}, fraction_x} : 7'd0;
  wire [6:0] part_y = interior ? {{2{fraction_y[4]}}, fraction_y} : 7'd0;
  wire       below_bdof = exit_early || (best_cost[16:9] == 8'd0 && !(narrow && best_cost[8]));

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      dx <= 7'd0;
      dy <= 7'd0;
      sb_bdof_en <= 1'b0;
      early_exit <= 1'b0;
    end else if (finish_step[3]) begin
      dx <= (dmvr_on && !exit_early) ? whole_x + part_x : 7'd0;
      dy <= (dmvr_on && !exit_early) ? whole_y + part_y : 7'd0;
      sb_bdof_en <= bdof_on && !(dmvr_on && below_bdof);
      early_exit <= dmvr_on && exit_early;
    end
  end

endmodule

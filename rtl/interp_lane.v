// One output column of the 8-tap luma filter. Every cycle a new window row
// enters and is filtered horizontally, and the vertical pass over the last
// eight horizontal results gives one intermediate sample, less 8192. Each pass
// registers its eight products, then four partial sums, then the result. Four
// consecutive rows make a prediction buffer word, which is taken HOLD cycles
// after it completes so that the lanes of a list write one after the other.
module interp_lane #(
  parameter HOLD = 0
) (
  input         clk,
  input         rst_n,
  input  [79:0] taps,
  input  [31:0] coef_h,
  input  [31:0] coef_v,
  output [63:0] word
);

  localparam DEPTH = HOLD + 4;

  // The coefficients come packed by their range. Taps 0 and 7 are 0 or -1 and
  // take one bit, taps 1 and 6 are 0 to 4, taps 2 and 5 are signed five-bit
  // values and taps 3 and 4 are 0 to 64. Each product register is as wide as
  // the product of its fields, so every partial sum below is exact.

  // horizontal products
  reg signed [10:0] h_product0;
  reg        [12:0] h_product1;
  reg signed [14:0] h_product2;
  reg        [16:0] h_product3;
  reg        [16:0] h_product4;
  reg signed [14:0] h_product5;
  reg        [12:0] h_product6;
  reg signed [10:0] h_product7;

  always @(posedge clk) begin
    if (!rst_n) begin
      h_product0 <= 11'sd0;
      h_product1 <= 13'd0;
      h_product2 <= 15'sd0;
      h_product3 <= 17'd0;
      h_product4 <= 17'd0;
      h_product5 <= 15'sd0;
      h_product6 <= 13'd0;
      h_product7 <= 11'sd0;
    end else begin
      h_product0 <= coef_h[0] ? -$signed({1'b0, taps[9:0]}) : 11'sd0;
      h_product1 <= taps[19:10] * coef_h[3:1];
      h_product2 <= $signed({1'b0, taps[29:20]}) * $signed(coef_h[8:4]);
      h_product3 <= taps[39:30] * coef_h[15:9];
      h_product4 <= taps[49:40] * coef_h[22:16];
      h_product5 <= $signed({1'b0, taps[59:50]}) * $signed(coef_h[27:23]);
      h_product6 <= taps[69:60] * coef_h[30:28];
      h_product7 <= coef_h[31] ? -$signed({1'b0, taps[79:70]}) : 11'sd0;
    end
  end

  // horizontal partial sums
  reg signed [15:0] h_left;
  reg signed [17:0] h_centre3;
  reg signed [17:0] h_centre4;
  reg signed [15:0] h_right;

  always @(posedge clk) begin
    if (!rst_n) begin
      h_left <= 16'sd0;
      h_centre3 <= 18'sd0;
      h_centre4 <= 18'sd0;
      h_right <= 16'sd0;
    end else begin
      h_left <= {{5{h_product0[10]}}, h_product0} + {3'd0, h_product1} + {h_product2[14], h_product2};
      h_centre3 <= {1'b0, h_product3};
      h_centre4 <= {1'b0, h_product4};
      h_right <= {h_product5[14], h_product5} + {3'd0, h_product6} + {{5{h_product7[10]}}, h_product7};
    end
  end

  // horizontal result, shift1 = 2
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [17:0] h_sum = {{2{h_left[15]}}, h_left} + h_centre3 + h_centre4 + {{2{h_right[15]}}, h_right};
  /* verilator lint_on UNUSEDSIGNAL */

  // history of horizontal results, newest in entry 0
  reg signed [15:0] history [0:7];
  integer i;
  integer k;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (i = 0; i < 8; i = i + 1) begin
        history[i] <= 16'sd0;
      end
    end else begin
      history[0] <= h_sum[17:2];
      for (i = 1; i < 8; i = i + 1) begin
        history[i] <= history[i - 1];
      end
    end
  end

  // vertical products, tap 0 on the oldest row
  reg signed [16:0] v_product0;
  reg signed [18:0] v_product1;
  reg signed [20:0] v_product2;
  reg signed [22:0] v_product3;
  reg signed [22:0] v_product4;
  reg signed [20:0] v_product5;
  reg signed [18:0] v_product6;
  reg signed [16:0] v_product7;

  always @(posedge clk) begin
    if (!rst_n) begin
      v_product0 <= 17'sd0;
      v_product1 <= 19'sd0;
      v_product2 <= 21'sd0;
      v_product3 <= 23'sd0;
      v_product4 <= 23'sd0;
      v_product5 <= 21'sd0;
      v_product6 <= 19'sd0;
      v_product7 <= 17'sd0;
    end else begin
      v_product0 <= coef_v[0] ? -{history[7][15], history[7]} : 17'sd0;
      v_product1 <= history[6] * $signed({1'b0, coef_v[3:1]});
      v_product2 <= history[5] * $signed(coef_v[8:4]);
      v_product3 <= history[4] * $signed({1'b0, coef_v[15:9]});
      v_product4 <= history[3] * $signed({1'b0, coef_v[22:16]});
      v_product5 <= history[2] * $signed(coef_v[27:23]);
      v_product6 <= history[1] * $signed({1'b0, coef_v[30:28]});
      v_product7 <= coef_v[31] ? -{history[0][15], history[0]} : 17'sd0;
    end
  end

  // vertical partial sums
  reg signed [20:0] v_left;
  reg signed [22:0] v_centre3;
  reg signed [22:0] v_centre4;
  reg signed [20:0] v_right;

  always @(posedge clk) begin
    if (!rst_n) begin
      v_left <= 21'sd0;
      v_centre3 <= 23'sd0;
      v_centre4 <= 23'sd0;
      v_right <= 21'sd0;
    end else begin
      v_left <= {{4{v_product0[16]}}, v_product0} + {{2{v_product1[18]}}, v_product1} + v_product2;
      v_centre3 <= v_product3;
      v_centre4 <= v_product4;
      v_right <= v_product5 + {{2{v_product6[18]}}, v_product6} + {{4{v_product7[16]}}, v_product7};
    end
  end

  // vertical result, shift2 = 6, stored less 8192
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [22:0] v_sum = {{2{v_left[20]}}, v_left} + v_centre3 + v_centre4 + {{2{v_right[20]}}, v_right} - 23'sd524288;
  /* verilator lint_on UNUSEDSIGNAL */

  // column word, newest row in entry 0
  reg [15:0] rows [0:DEPTH-1];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (k = 0; k < DEPTH; k = k + 1) begin
        rows[k] <= 16'd0;
      end
    end else begin
      rows[0] <= v_sum[21:6];
      for (k = 1; k < DEPTH; k = k + 1) begin
        rows[k] <= rows[k - 1];
      end
    end
  end

  assign word = {rows[HOLD], rows[HOLD + 1], rows[HOLD + 2], rows[HOLD + 3]};

endmodule

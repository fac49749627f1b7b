// One output column of the 8-tap luma filter. Every cycle a new window row
// enters and is filtered horizontally, and the vertical pass over the last
// eight horizontal results gives one intermediate sample, less 8192. Four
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

  // horizontal operands
  wire signed [15:0] sample0 = {6'd0, taps[9:0]};
  wire signed [15:0] sample1 = {6'd0, taps[19:10]};
  wire signed [15:0] sample2 = {6'd0, taps[29:20]};
  wire signed [17:0] sample3 = {8'd0, taps[39:30]};
  wire signed [17:0] sample4 = {8'd0, taps[49:40]};
  wire signed [15:0] sample5 = {6'd0, taps[59:50]};
  wire signed [15:0] sample6 = {6'd0, taps[69:60]};
  wire signed [15:0] sample7 = {6'd0, taps[79:70]};

  // The coefficients come packed by their range. Taps 0 and 7 are 0 or -1 and
  // take one bit, taps 1 and 6 are 0 to 4, taps 2 and 5 are signed five-bit
  // values and taps 3 and 4 are 0 to 64.
  wire signed [15:0] coef_h0 = {16{coef_h[0]}};
  wire signed [15:0] coef_h1 = {13'd0, coef_h[3:1]};
  wire signed [15:0] coef_h2 = {{11{coef_h[8]}}, coef_h[8:4]};
  wire signed [17:0] coef_h3 = {11'd0, coef_h[15:9]};
  wire signed [17:0] coef_h4 = {11'd0, coef_h[22:16]};
  wire signed [15:0] coef_h5 = {{11{coef_h[27]}}, coef_h[27:23]};
  wire signed [15:0] coef_h6 = {13'd0, coef_h[30:28]};
  wire signed [15:0] coef_h7 = {16{coef_h[31]}};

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
      h_left <= sample0 * coef_h0 + sample1 * coef_h1 + sample2 * coef_h2;
      h_centre3 <= sample3 * coef_h3;
      h_centre4 <= sample4 * coef_h4;
      h_right <= sample5 * coef_h5 + sample6 * coef_h6 + sample7 * coef_h7;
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

  // vertical operands, tap 0 is the oldest row
  wire signed [20:0] row0 = {{5{history[7][15]}}, history[7]};
  wire signed [20:0] row1 = {{5{history[6][15]}}, history[6]};
  wire signed [20:0] row2 = {{5{history[5][15]}}, history[5]};
  wire signed [22:0] row3 = {{7{history[4][15]}}, history[4]};
  wire signed [22:0] row4 = {{7{history[3][15]}}, history[3]};
  wire signed [20:0] row5 = {{5{history[2][15]}}, history[2]};
  wire signed [20:0] row6 = {{5{history[1][15]}}, history[1]};
  wire signed [20:0] row7 = {{5{history[0][15]}}, history[0]};

  wire signed [20:0] coef_v0 = {21{coef_v[0]}};
  wire signed [20:0] coef_v1 = {18'd0, coef_v[3:1]};
  wire signed [20:0] coef_v2 = {{16{coef_v[8]}}, coef_v[8:4]};
  wire signed [22:0] coef_v3 = {16'd0, coef_v[15:9]};
  wire signed [22:0] coef_v4 = {16'd0, coef_v[22:16]};
  wire signed [20:0] coef_v5 = {{16{coef_v[27]}}, coef_v[27:23]};
  wire signed [20:0] coef_v6 = {18'd0, coef_v[30:28]};
  wire signed [20:0] coef_v7 = {21{coef_v[31]}};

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
      v_left <= row0 * coef_v0 + row1 * coef_v1 + row2 * coef_v2;
      v_centre3 <= row3 * coef_v3;
      v_centre4 <= row4 * coef_v4;
      v_right <= row5 * coef_v5 + row6 * coef_v6 + row7 * coef_v7;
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

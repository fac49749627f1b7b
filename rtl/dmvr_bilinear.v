// Bilinear search rows of one list.
// On start we read six window rows for each even subblock row y (list 0
// ascending, list 1 descending), every row as word 0 then word 1, and filter
// each read into half a row of 12 horizontal samples. The vertical filter
// pairs each half with the same half of the row before, so one half-row of
// bilinear samples (x = -2..9, then x = 6..17) leaves every cycle from the
// second row of a group on, and both lists stay in lockstep. An 8-wide
// subblock reads word 0 only, so its rows pair with the read one cycle
// before, and an 8-tall one has four row groups instead of eight.
module dmvr_bilinear #(
  parameter LIST = 0
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              start,
  input              w8,
  input              h8,
  input              slot,
  input      [3:0]   frac_x,
  input      [3:0]   frac_y,
  output reg         rd_req,
  output reg         rd_slot,
  output reg [4:0]   rd_row,
  output     [2:0]   rd_word,
  input              rd_valid,
  input      [179:0] rd_data,
  output reg         bil_valid,
  output reg         bil_last,
  output reg [119:0] bil_data
);

  // two-tap filter, weights 16 - frac and frac
  function automatic [9:0] bilinear_tap;
    input [9:0] near;
    input [9:0] far;
    input [3:0] frac;
    reg   [4:0]  near_weight;
    reg   [13:0] sum;
    begin
      near_weight = 5'd16 - {1'b0, frac};
      sum = {4'd0, near} * {9'd0, near_weight} + {4'd0, far} * {10'd0, frac} + 14'd8;
      bilinear_tap = sum[13:4];
    end
  endfunction

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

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

  // read schedule
  reg       busy;
  reg       word;
  reg [2:0] row_in_group;
  reg [2:0] group;

  wire       row_done = word || w8_q;
  wire [2:0] last_group = h8_q ? 3'd3 : 3'd7;
  wire       last_read = row_done && row_in_group == 3'd5 && group == last_group;

  assign rd_word = {2'b00, word};

  always @(posedge clk) begin
    if (!rst_n_q) begin
      rd_req <= 1'b0;
      rd_slot <= 1'b0;
      rd_row <= 5'd0;
      word <= 1'b0;
      row_in_group <= 3'd0;
      group <= 3'd0;
    end else if (start) begin
      rd_req <= 1'b1;
      rd_slot <= slot;
      rd_row <= (LIST == 0) ? 5'd3 : 5'd8;
      word <= 1'b0;
      row_in_group <= 3'd0;
      group <= 3'd0;
    end else if (rd_req) begin
      word <= !word && !w8_q;
      if (row_done) begin
        if (row_in_group == 3'd5) begin
          row_in_group <= 3'd0;
          group <= group + 3'd1;
          rd_row <= (LIST == 0) ? rd_row - 5'd3 : rd_row + 5'd7;
          if (group == last_group) begin
            rd_req <= 1'b0;
          end
        end else begin
          row_in_group <= row_in_group + 3'd1;
          rd_row <= (LIST == 0) ? rd_row + 5'd1 : rd_row - 5'd1;
        end
      end
    end
  end

  // Read data returns four cycles after the request. The first row of each
  // group only primes the vertical filter, so it makes no output.
  reg [3:0] read_valid;
  reg [3:0] read_word;
  reg [3:0] read_makes_row;
  reg [3:0] read_last;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      read_valid <= 4'd0;
      read_word <= 4'd0;
      read_makes_row <= 4'd0;
      read_last <= 4'd0;
    end else begin
      read_valid <= {read_valid[2:0], rd_req};
      read_word <= {read_word[2:0], word};
      read_makes_row <= {read_makes_row[2:0], row_in_group != 3'd0};
      read_last <= {read_last[2:0], rd_req && last_read};
    end
  end

  always @(posedge clk) begin
    if (rst_n_q && busy) begin
      assert (rd_valid == read_valid[3]) else $error("search read data out of step");
    end
  end

  reg half_valid;
  reg half_makes_row;
  reg half_last;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      half_valid <= 1'b0;
      half_makes_row <= 1'b0;
      half_last <= 1'b0;
      bil_valid <= 1'b0;
      bil_last <= 1'b0;
    end else begin
      half_valid <= read_valid[3];
      half_makes_row <= read_makes_row[3];
      half_last <= read_last[3];
      bil_valid <= half_valid && half_makes_row;
      bil_last <= half_last;
    end
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (half_last) begin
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

  // gate closed from the cycle after bil_last to the next start
  reg gate_idle;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      gate_idle <= 1'b1;
    end else if (start) begin
      gate_idle <= 1'b0;
    end else if (bil_last) begin
      gate_idle <= 1'b1;
    end
  end

  always @(posedge gclk) begin
    if (rst_n_q && !scan_en) begin
      assert (!gate_idle || start) else $error("search clock running while idle");
    end
  end

  // phase of the merge vector
  reg [3:0] phase_x;
  reg [3:0] phase_y;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      phase_x <= 4'd0;
      phase_y <= 4'd0;
    end else if (start) begin
      phase_x <= frac_x;
      phase_y <= frac_y;
    end
  end

  // Horizontal filter. Word 0 holds columns 0..17, of which the first half
  // needs 3..15. Word 1 holds columns 6..23, of which the second half needs
  // 11..23.
  wire [129:0] tap_in = read_word[3] ? rd_data[179:50] : rd_data[159:30];
  reg  [119:0] horizontal;
  integer i;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      horizontal <= 120'd0;
    end else begin
      for (i = 0; i < 12; i = i + 1) begin
        horizontal[10*i +: 10] <= bilinear_tap(tap_in[10*i +: 10], tap_in[10*i+10 +: 10], phase_x);
      end
    end
  end

  // Vertical filter. The two registers behind the horizontal one shift every
  // cycle, so the second one holds the same half of the row before. That
  // needs the reads of a search back to back, as the schedule issues them.
  // With one read a row the second register loads the horizontal one
  // directly, which keeps the shape select off the filter.
  reg [119:0] previous_half;
  reg [119:0] previous_row;
  integer j;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      previous_half <= 120'd0;
      previous_row <= 120'd0;
      bil_data <= 120'd0;
    end else begin
      previous_half <= horizontal;
      previous_row <= w8_q ? horizontal : previous_half;
      for (j = 0; j < 12; j = j + 1) begin
        if (LIST == 0) begin
          bil_data[10*j +: 10] <= bilinear_tap(previous_row[10*j +: 10], horizontal[10*j +: 10], phase_y);
        end else begin
          bil_data[10*j +: 10] <= bilinear_tap(horizontal[10*j +: 10], previous_row[10*j +: 10], phase_y);
        end
      end
    end
  end

endmodule

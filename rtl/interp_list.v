// 8-tap interpolation of one reference list at its refined vector.
// On start we add the refinement offset to the merge vector's phase and take
// the subblock shape, then read the window one row a cycle, sbH + 7 rows for
// each strip of LANES columns, with every row and column clamped to the block
// that the merge vector's own interpolation reads. The lanes filter their
// columns and the words go to the prediction buffer one a cycle. The border
// samples for BDOF are picked from the same reads into registers two slots
// deep.
module interp_list #(
  parameter LIST  = 0,
  parameter LANES = 2
) (
  input               clk,
  input               rst_n,
  input               scan_en,
  input               start,
  input               w8,
  input               h8,
  input      [17:0]   mv_x,
  input      [17:0]   mv_y,
  input      [6:0]    off_x,
  input      [6:0]    off_y,
  input               hpel_idx,
  input               win_slot,
  input               pred_slot,
  output reg          rd_req,
  output reg          rd_slot,
  output reg [4:0]    rd_row,
  output reg [2:0]    rd_word,
  output reg [1:0]    rd_words,
  input               rd_valid,
  input      [179:0]  rd_data,
  output reg          pw_en,
  output reg [6:0]    pw_addr,
  output     [63:0]   pw_data,
  input               border_slot,
  output     [1023:0] border_data,
  output reg          done
);

  localparam STRIPS = (16 + LANES - 1) / LANES;
  localparam NARROW_STRIPS = (8 + LANES - 1) / LANES;
  localparam WIDTH = LANES + 7;
  localparam signed [6:0] STRIP_END = WIDTH - 1;
  localparam LAST_LANE = 15 - LANES * (STRIPS - 1);
  localparam NARROW_LAST_LANE = 7 - LANES * (NARROW_STRIPS - 1);
  localparam [2:0] LAST_STRIP = STRIPS[2:0] - 3'd1;
  localparam [2:0] NARROW_LAST_STRIP = NARROW_STRIPS[2:0] - 3'd1;
  localparam signed [6:0] STRIP_STEP = LANES[6:0];
  localparam [3:0] LANE_STEP = LANES[3:0];
  localparam PIPE = LANES + 5;

  integer j;
  integer k;
  integer c;
  integer m;
  integer n;

  // reset
  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // clock gate
  reg  busy;
  wire gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | !rst_n_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // refined vector
  reg [7:0] sum_x;
  reg [7:0] sum_y;
  reg       hpel_q;
  reg       win_slot_q;
  reg       pred_slot_q;
  reg       start_q;

  wire [7:0] merge_frac_x = {4'd0, mv_x[3:0]};
  wire [7:0] merge_frac_y = {4'd0, mv_y[3:0]};
  wire [7:0] offset_x = {off_x[6], off_x};
  wire [7:0] offset_y = {off_y[6], off_y};
  wire [7:0] moved_x = (LIST == 0) ? merge_frac_x + offset_x : merge_frac_x - offset_x;
  wire [7:0] moved_y = (LIST == 0) ? merge_frac_y + offset_y : merge_frac_y - offset_y;

  // The refined vector saturates at the 18-bit limits. Only a merge vector
  // within eight samples of a limit can reach one, so we compare the moved
  // phase with the room left above or below the merge position.
  wire       near_top_x = !mv_x[17] && (&mv_x[16:7]);
  wire       near_top_y = !mv_y[17] && (&mv_y[16:7]);
  wire       near_bottom_x = mv_x[17] && !(|mv_x[16:7]);
  wire       near_bottom_y = mv_y[17] && !(|mv_y[16:7]);
  wire [7:0] ceiling_x = {1'b0, ~mv_x[6:4], 4'hf};
  wire [7:0] ceiling_y = {1'b0, ~mv_y[6:4], 4'hf};
  wire [7:0] floor_x = 8'd0 - {1'b0, mv_x[6:4], 4'h0};
  wire [7:0] floor_y = 8'd0 - {1'b0, mv_y[6:4], 4'h0};
  wire       over_x = near_top_x && $signed(moved_x) > $signed(ceiling_x);
  wire       over_y = near_top_y && $signed(moved_y) > $signed(ceiling_y);
  wire       under_x = near_bottom_x && $signed(moved_x) < $signed(floor_x);
  wire       under_y = near_bottom_y && $signed(moved_y) < $signed(floor_y);

  always @(posedge clk) begin
    if (!rst_n_q) begin
      busy <= 1'b0;
      start_q <= 1'b0;
      sum_x <= 8'd0;
      sum_y <= 8'd0;
      hpel_q <= 1'b0;
      win_slot_q <= 1'b0;
      pred_slot_q <= 1'b0;
    end else begin
      start_q <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (start) begin
        sum_x <= over_x ? ceiling_x : under_x ? floor_x : moved_x;
        sum_y <= over_y ? ceiling_y : under_y ? floor_y : moved_y;
        hpel_q <= hpel_idx;
        win_slot_q <= win_slot;
        pred_slot_q <= pred_slot;
      end
    end
  end

  // Shape of the job and the limits that follow from it, all taken on start
  // so that no shape decode sits in the read or write paths.
  reg                narrow;
  reg                shallow;
  reg [4:0]          column_limit;
  reg [4:0]          row_limit;
  reg [4:0]          last_step;
  reg [2:0]          last_strip;
  reg [1:0]          last_quad;
  reg [LANES-1:0]    last_lanes;
  reg [LANES-1:0]    last_lane;
  reg [15:0]         column_mask;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      narrow <= 1'b0;
      shallow <= 1'b0;
      column_limit <= 5'd24;
      row_limit <= 5'd24;
      last_step <= 5'd22;
      last_strip <= LAST_STRIP;
      last_quad <= 2'd3;
      last_lanes <= {LANES{1'b0}};
      last_lane <= {LANES{1'b0}};
      column_mask <= 16'hffff;
    end else if (start) begin
      narrow <= w8;
      shallow <= h8;
      column_limit <= w8 ? 5'd16 : 5'd24;
      row_limit <= h8 ? 5'd16 : 5'd24;
      last_step <= h8 ? 5'd14 : 5'd22;
      last_strip <= w8 ? NARROW_LAST_STRIP : LAST_STRIP;
      last_quad <= h8 ? 2'd1 : 2'd3;
      for (j = 0; j < LANES; j = j + 1) begin
        last_lanes[j] <= j <= (w8 ? NARROW_LAST_LANE : LAST_LANE);
        last_lane[j] <= j == (w8 ? NARROW_LAST_LANE : LAST_LANE);
      end
      column_mask <= w8 ? 16'h00ff : 16'hffff;
    end
  end

  // The sum holds the refined vector less the merge vector's integer part, so
  // its upper bits are the integer move and its lower bits the new phase.
  wire signed [3:0] move_x = sum_x[7:4];
  wire signed [3:0] move_y = sum_y[7:4];
  wire [3:0] phase_x = sum_x[3:0];
  wire [3:0] phase_y = sum_y[3:0];
  wire round_x = sum_x[3];
  wire round_y = sum_y[3];

  wire signed [6:0] first_row = {{3{move_y[3]}}, move_y} + 7'sd2;
  wire signed [6:0] first_col = {{3{move_x[3]}}, move_x} + 7'sd2;

  function automatic [4:0] clamp_window;
    input signed [6:0] value;
    input        [4:0] limit;
    begin
      if (value < 7'sd2) begin
        clamp_window = 5'd2;
      end else if (value > $signed({2'b00, limit})) begin
        clamp_window = limit;
      end else begin
        clamp_window = value[4:0];
      end
    end
  endfunction

  function automatic [2:0] word_of;
    input [4:0] column;
    begin
      if (column >= 5'd24) begin
        word_of = 3'd4;
      end else if (column >= 5'd18) begin
        word_of = 3'd3;
      end else if (column >= 5'd12) begin
        word_of = 3'd2;
      end else if (column >= 5'd6) begin
        word_of = 3'd1;
      end else begin
        word_of = 3'd0;
      end
    end
  endfunction

  // Words of a read that hold the strip, from its first clamped column to
  // its last, so that the window read enables only their banks
  function automatic [1:0] words_of;
    input signed [6:0] lead;
    input        [4:0] limit;
    reg          [2:0] span;
    begin
      span = word_of(clamp_window(lead + STRIP_END, limit)) - word_of(clamp_window(lead, limit));
      words_of = span[1:0] + 2'd1;
    end
  endfunction

  // read requests
  reg [4:0]        issue_step;
  reg [2:0]        issue_strip;
  reg signed [6:0] issue_row;
  reg signed [6:0] issue_col;

  wire signed [6:0] next_row = issue_row + 7'sd1;
  wire signed [6:0] next_col = issue_col + STRIP_STEP;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      rd_req <= 1'b0;
      rd_slot <= 1'b0;
      rd_row <= 5'd0;
      rd_word <= 3'd0;
      rd_words <= 2'd0;
      issue_step <= 5'd0;
      issue_strip <= 3'd0;
      issue_row <= 7'sd0;
      issue_col <= 7'sd0;
    end else if (start_q) begin
      rd_req <= 1'b1;
      rd_slot <= win_slot_q;
      rd_row <= clamp_window(first_row, row_limit);
      rd_word <= word_of(clamp_window(first_col, column_limit));
      rd_words <= words_of(first_col, column_limit);
      issue_step <= 5'd0;
      issue_strip <= 3'd0;
      issue_row <= first_row;
      issue_col <= first_col;
    end else if (rd_req) begin
      if (issue_step == last_step) begin
        issue_step <= 5'd0;
        issue_row <= first_row;
        rd_row <= clamp_window(first_row, row_limit);
        if (issue_strip == last_strip) begin
          rd_req <= 1'b0;
        end else begin
          issue_strip <= issue_strip + 3'd1;
          issue_col <= next_col;
          rd_word <= word_of(clamp_window(next_col, column_limit));
          rd_words <= words_of(next_col, column_limit);
        end
      end else begin
        issue_step <= issue_step + 5'd1;
        issue_row <= next_row;
        rd_row <= clamp_window(next_row, row_limit);
      end
    end
  end

  // returning rows, four cycles after each request
  reg [3:0]        read_pipe;
  reg [4:0]        return_step;
  reg [2:0]        return_strip;
  reg signed [6:0] lead_col;

  wire data_valid = read_pipe[3];

  always @(posedge clk) begin
    if (!rst_n_q) begin
      read_pipe <= 4'd0;
      return_step <= 5'd0;
      return_strip <= 3'd0;
      lead_col <= 7'sd0;
    end else begin
      read_pipe <= {read_pipe[2:0], rd_req};
      if (start_q) begin
        return_step <= 5'd0;
        return_strip <= 3'd0;
        lead_col <= first_col;
      end else if (data_valid) begin
        if (return_step == last_step) begin
          return_step <= 5'd0;
          return_strip <= return_strip + 3'd1;
        end else begin
          return_step <= return_step + 5'd1;
        end
        // The strip positions are registered, so they move on one row early.
        if (return_step == (shallow ? 5'd13 : 5'd21)) begin
          lead_col <= lead_col + STRIP_STEP;
        end
      end
    end
  end

  // strip positions within the read, fixed for the rows of a strip
  reg [4:0]         lead_first;
  reg [3:0]         lead_base;
  // Positions within a read are at most 14, so they are taken modulo 16.
  /* verilator lint_off UNUSEDSIGNAL */
  reg [4:0]         column;
  /* verilator lint_on UNUSEDSIGNAL */
  reg [3:0]         position;
  reg [4*WIDTH-1:0] pick_next;

  always @(*) begin
    lead_first = clamp_window(lead_col, column_limit);
    lead_base = 4'd6 * {1'b0, word_of(lead_first)};
    for (j = 0; j < WIDTH; j = j + 1) begin
      column = clamp_window(lead_col + j[6:0], column_limit);
      position = column[3:0] - lead_base;
      pick_next[4*j +: 4] = position;
    end
  end

  // strip samples of the returning row
  reg [4*WIDTH-1:0]  pick;
  reg [10*WIDTH-1:0] strip_next;

  always @(*) begin
    for (k = 0; k < WIDTH; k = k + 1) begin
      strip_next[10*k +: 10] = 10'd0;
      for (c = 0; c < 18; c = c + 1) begin
        if (c <= k + 5 && pick[4*k +: 4] == c[3:0]) begin
          strip_next[10*k +: 10] = rd_data[10*c +: 10];
        end
      end
    end
  end

  // filter coefficients of one phase, packed for the lanes
  function automatic [31:0] coef_pack;
    input integer c0;
    input integer c1;
    input integer c2;
    input integer c3;
    input integer c4;
    input integer c5;
    input integer c6;
    input integer c7;
    begin
      coef_pack = (c0 & 1) | ((c1 & 7) << 1) | ((c2 & 31) << 4) | ((c3 & 127) << 9) | ((c4 & 127) << 16) | ((c5 & 31) << 23) | ((c6 & 7) << 28) | ((c7 & 1) << 31);
    end
  endfunction

  function automatic [31:0] coef_row;
    input [3:0] phase;
    input       hpel;
    begin
      case (phase)
        4'd0:  coef_row = coef_pack(0, 0, 0, 64, 0, 0, 0, 0);
        4'd1:  coef_row = coef_pack(0, 1, -3, 63, 4, -2, 1, 0);
        4'd2:  coef_row = coef_pack(-1, 2, -5, 62, 8, -3, 1, 0);
        4'd3:  coef_row = coef_pack(-1, 3, -8, 60, 13, -4, 1, 0);
        4'd4:  coef_row = coef_pack(-1, 4, -10, 58, 17, -5, 1, 0);
        4'd5:  coef_row = coef_pack(-1, 4, -11, 52, 26, -8, 3, -1);
        4'd6:  coef_row = coef_pack(-1, 3, -9, 47, 31, -10, 4, -1);
        4'd7:  coef_row = coef_pack(-1, 4, -11, 45, 34, -10, 4, -1);
        4'd8:  coef_row = hpel ? coef_pack(0, 3, 9, 20, 20, 9, 3, 0) : coef_pack(-1, 4, -11, 40, 40, -11, 4, -1);
        4'd9:  coef_row = coef_pack(-1, 4, -10, 34, 45, -11, 4, -1);
        4'd10: coef_row = coef_pack(-1, 4, -10, 31, 47, -9, 3, -1);
        4'd11: coef_row = coef_pack(-1, 3, -8, 26, 52, -11, 4, -1);
        4'd12: coef_row = coef_pack(0, 1, -5, 17, 58, -10, 4, -1);
        4'd13: coef_row = coef_pack(0, 1, -4, 13, 60, -8, 3, -1);
        4'd14: coef_row = coef_pack(0, 1, -3, 8, 62, -5, 2, -1);
        default: coef_row = coef_pack(0, 1, -2, 4, 63, -3, 1, 0);
      endcase
    end
  endfunction

  // Datapath registers on the gated clock. Each lane has its own copy of
  // the coefficients, so that no coefficient flop drives more than one lane.
  reg [32*LANES-1:0] coef_h;
  reg [32*LANES-1:0] coef_v;
  reg [10*WIDTH-1:0] strip;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      coef_h <= {32*LANES{1'b0}};
      coef_v <= {32*LANES{1'b0}};
      pick <= {4*WIDTH{1'b0}};
      strip <= {10*WIDTH{1'b0}};
    end else begin
      coef_h <= {LANES{coef_row(phase_x, hpel_q)}};
      coef_v <= {LANES{coef_row(phase_y, hpel_q)}};
      pick <= pick_next;
      strip <= strip_next;
    end
  end

  // lanes
  wire [64*LANES-1:0] lane_word;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      interp_lane #(
        .HOLD (lane)
      ) u_lane (
        .clk    (gclk),
        .rst_n  (rst_n_q),
        .taps   (strip[10*lane +: 80]),
        .coef_h (coef_h[32*lane +: 32]),
        .coef_v (coef_v[32*lane +: 32]),
        .word   (lane_word[64*lane +: 64])
      );
    end
  endgenerate

  // border capture steps
  reg        take_top;
  reg        take_bottom;
  reg        take_left;
  reg        take_right;
  reg [15:0] take_column;

  reg [4:0] bottom_step;
  reg [4:0] last_border_row;

  // row sbH below and the last row of the subblock, in return steps
  always @(posedge clk) begin
    if (!rst_n_q) begin
      bottom_step <= 5'd19;
      last_border_row <= 5'd18;
    end else if (start_q) begin
      bottom_step <= (shallow ? 5'd11 : 5'd19) + {4'd0, round_y};
      last_border_row <= (shallow ? 5'd10 : 5'd18) + {4'd0, round_y};
    end
  end

  wire [4:0] top_step = 5'd2 + {4'd0, round_y};
  wire [4:0] first_border_row = 5'd3 + {4'd0, round_y};
  wire in_border_rows = return_step >= first_border_row && return_step <= last_border_row;

  reg [15:0] strip_columns;
  integer    strip_index;
  integer    lane_index;

  always @(*) begin
    strip_columns = 16'd0;
    for (strip_index = 0; strip_index < STRIPS; strip_index = strip_index + 1) begin
      for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
        if (strip_index * LANES + lane_index < 16) begin
          strip_columns[strip_index * LANES + lane_index] = return_strip == strip_index[2:0];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      take_top <= 1'b0;
      take_bottom <= 1'b0;
      take_left <= 1'b0;
      take_right <= 1'b0;
      take_column <= 16'd0;
    end else begin
      take_top <= data_valid && return_step == top_step;
      take_bottom <= data_valid && return_step == bottom_step;
      take_left <= data_valid && in_border_rows && return_strip == 3'd0;
      take_right <= data_valid && in_border_rows && return_strip == last_strip;
      take_column <= strip_columns & column_mask;
    end
  end

  // Border samples are kept as the sample less 512 in ten bits, which is
  // the stored value (sample << 4) - 8192 without its constant bits.
  wire [9:0] left_sample = round_x ? strip[30 +: 10] : strip[20 +: 10];
  wire [9:0] wide_right = round_x ? strip[10*(LAST_LANE + 5) +: 10] : strip[10*(LAST_LANE + 4) +: 10];
  wire [9:0] narrow_right = round_x ? strip[10*(NARROW_LAST_LANE + 5) +: 10] : strip[10*(NARROW_LAST_LANE + 4) +: 10];
  wire [9:0] right_sample = narrow ? narrow_right : wide_right;
  wire [9:0] left_code = {~left_sample[9], left_sample[8:0]};
  wire [9:0] right_code = {~right_sample[9], right_sample[8:0]};

  wire [10*LANES-1:0] row_code;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_row_code
      wire [9:0] row_sample = round_x ? strip[10*(lane + 4) +: 10] : strip[10*(lane + 3) +: 10];
      assign row_code[10*lane +: 10] = {~row_sample[9], row_sample[8:0]};
    end
  endgenerate

  // Border registers, entries 0-15 column -1, 16-31 column sbW, 32-47 row -1
  // and 48-63 row sbH. The columns shift in from entry sbH - 1, so a shape
  // of height 8 fills entries 0-7 and 16-23 and leaves the rest alone.
  wire [1279:0] border_view;

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_border_slot
      localparam [0:0] SLOT = slot;

      reg [639:0] store;
      reg [639:0] store_next;
      integer     e;

      wire write_slot = pred_slot_q == SLOT;

      always @(*) begin
        store_next = store;
        if (!rst_n_q) begin
          store_next = 640'd0;
        end else if (write_slot) begin
          if (take_left) begin
            store_next[69:0] = store[79:10];
            store_next[79:70] = shallow ? left_code : store[89:80];
          end
          if (take_left && !shallow) begin
            store_next[149:80] = store[159:90];
            store_next[159:150] = left_code;
          end
          if (take_right) begin
            store_next[229:160] = store[239:170];
            store_next[239:230] = shallow ? right_code : store[249:240];
          end
          if (take_right && !shallow) begin
            store_next[309:240] = store[319:250];
            store_next[319:310] = right_code;
          end
          for (e = 0; e < 16; e = e + 1) begin
            if (take_top && take_column[e]) begin
              store_next[10*(32 + e) +: 10] = row_code[10*(e % LANES) +: 10];
            end
            if (take_bottom && take_column[e]) begin
              store_next[10*(48 + e) +: 10] = row_code[10*(e % LANES) +: 10];
            end
          end
        end
      end

      // Each slot is clocked only in the cycles that take a border sample
      // for it, below the unit gate.
      wire border_enable = !rst_n_q || (write_slot && (take_left || take_right || take_top || take_bottom));
      wire border_clock;

      clock_gate u_border_gate (
        .clk         (gclk),
        .enable      (border_enable),
        .test_enable (scan_en),
        .gclk        (border_clock)
      );

      always @(posedge border_clock) begin
        store <= store_next;
      end

      always @(posedge gclk) begin
        if (rst_n_q !== 1'bx && !scan_en) begin
          if (!border_enable) begin
            assert (store_next === store) else $error("border store changes behind its closed gate");
          end
        end
      end

      assign border_view[640*slot +: 640] = store;
    end
  endgenerate

  genvar entry;
  generate
    for (entry = 0; entry < 64; entry = entry + 1) begin : g_border_out
      wire [9:0] code = border_slot ? border_view[640 + 10*entry +: 10] : border_view[10*entry +: 10];
      assign border_data[16*entry +: 16] = {code[9], code[9], code, 4'd0};
    end
  endgenerate

  // prediction buffer writes, staggered by lane
  reg [PIPE-1:0]  word_pipe;
  reg [3:0]       write_x0;
  reg [1:0]       write_quad;
  reg [2:0]       write_strip;
  reg [LANES-1:0] write_lane;
  reg             write_last;
  reg [LANES-1:0] lane_turn;
  reg [3:0]       lane_x;

  // A word of four rows is complete in the lanes seven cycles after the read
  // data of steps 10, 14, 18 and 22 of a strip, of which a strip of 15 rows
  // reaches the first two.
  wire word_ready = data_valid && return_step >= 5'd10 && return_step[1:0] == 2'b10;
  wire last_strip_write = write_strip == last_strip;

  // The last strip may hold fewer columns than lanes, for example column 15
  // alone with three lanes, or columns 6 and 7 of a narrow shape.
  always @(*) begin
    for (m = 0; m < LANES; m = m + 1) begin
      lane_turn[m] = word_pipe[5 + m] && (last_lanes[m] || !last_strip_write);
    end
    lane_x = write_x0;
    for (m = 0; m < LANES; m = m + 1) begin
      if (lane_turn[m]) begin
        lane_x = write_x0 + m[3:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      word_pipe <= {PIPE{1'b0}};
      write_x0 <= 4'd0;
      write_quad <= 2'd0;
      write_strip <= 3'd0;
      write_lane <= {LANES{1'b0}};
      write_last <= 1'b0;
      pw_en <= 1'b0;
      pw_addr <= 7'd0;
      done <= 1'b0;
    end else begin
      word_pipe <= {word_pipe[PIPE-2:0], word_ready};
      pw_en <= |lane_turn;
      pw_addr <= {pred_slot_q, lane_x, write_quad};
      write_lane <= lane_turn;
      write_last <= |(lane_turn & last_lane) && last_strip_write && write_quad == last_quad;
      done <= pw_en && write_last;
      if (start_q) begin
        write_x0 <= 4'd0;
        write_quad <= 2'd0;
        write_strip <= 3'd0;
      end else if (word_pipe[PIPE-1]) begin
        write_quad <= write_quad + 2'd1;
        if (write_quad == last_quad) begin
          write_quad <= 2'd0;
          write_x0 <= write_x0 + LANE_STEP;
          write_strip <= write_strip + 3'd1;
        end
      end
    end
  end

  reg [63:0] write_word;

  always @(*) begin
    write_word = 64'd0;
    for (n = 0; n < LANES; n = n + 1) begin
      if (write_lane[n]) begin
        write_word = write_word | lane_word[64*n +: 64];
      end
    end
  end

  assign pw_data = write_word;

  // checks
  always @(posedge clk) begin
    if (rst_n_q) begin
      assert ((lane_turn & (lane_turn - 1'b1)) == {LANES{1'b0}}) else $error("two prediction buffer writes in one cycle");
      if (data_valid) begin
        assert (rd_valid) else $error("window read data missing");
      end
      if (start) begin
        assert (!busy) else $error("interpolation started while busy");
      end
      if (rd_req) begin
        assert (rd_row >= 5'd2 && rd_row <= (shallow ? 5'd16 : 5'd24)) else $error("window row outside the clamp");
        assert (rd_word <= (narrow ? 3'd2 : 3'd4)) else $error("window word outside the clamp");
      end
      if (pw_en) begin
        assert (pw_addr[6] == pred_slot_q) else $error("prediction word written to the wrong slot");
        assert (!(narrow && pw_addr[5])) else $error("prediction word written right of the subblock");
        assert (!(shallow && pw_addr[1])) else $error("prediction word written below the subblock");
      end
    end
  end

  // Every border entry inside the shape is written exactly once per job,
  // and none outside it.
  reg [4:0]  left_count;
  reg [4:0]  right_count;
  reg [15:0] top_written;
  reg [15:0] bottom_written;

  always @(posedge clk) begin
    if (!rst_n_q || start) begin
      left_count <= 5'd0;
      right_count <= 5'd0;
      top_written <= 16'd0;
      bottom_written <= 16'd0;
    end else begin
      if (take_left) begin
        left_count <= left_count + 5'd1;
      end
      if (take_right) begin
        right_count <= right_count + 5'd1;
      end
      if (take_top) begin
        top_written <= top_written | take_column;
      end
      if (take_bottom) begin
        bottom_written <= bottom_written | take_column;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n_q) begin
      if (take_top) begin
        assert ((top_written & take_column) == 16'd0) else $error("top border entry written twice");
      end
      if (take_bottom) begin
        assert ((bottom_written & take_column) == 16'd0) else $error("bottom border entry written twice");
      end
      if (done) begin
        assert (left_count == (shallow ? 5'd8 : 5'd16)) else $error("left border column not filled to the shape");
        assert (right_count == (shallow ? 5'd8 : 5'd16)) else $error("right border column not filled to the shape");
        assert (top_written == column_mask) else $error("top border row not filled to the shape");
        assert (bottom_written == column_mask) else $error("bottom border row not filled to the shape");
      end
    end
  end

  // Lane k reads strip positions min(k, 6) to k + 5. The refined move stays
  // within two samples and every column is clamped to 2 to sbW + 8, so no
  // other value reaches a row that the lanes use.
  reg [2:0] pick_word;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      pick_word <= 3'd0;
    end else begin
      pick_word <= word_of(lead_first);
    end
  end

  genvar place;
  generate
    for (place = 0; place < WIDTH; place = place + 1) begin : g_position_check
      localparam [3:0] LOWEST = (place < 6) ? place : 6;
      localparam [3:0] HIGHEST = place + 5;

      wire [5:0] place_column = 6'd6 * {3'd0, pick_word} + {2'd0, pick[4*place +: 4]};

      always @(posedge clk) begin
        if (rst_n_q && data_valid) begin
          assert (pick[4*place +: 4] >= LOWEST && pick[4*place +: 4] <= HIGHEST) else $error("strip position outside the read");
          assert (place_column >= 6'd2 && place_column <= (narrow ? 6'd16 : 6'd24)) else $error("strip column outside the clamp");
        end
      end
    end
  endgenerate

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
      assert (!gate_idle || start) else $error("interpolation clock running while idle");
    end
  end

endmodule

// BDOF of one subblock at a time, 16 or 8 samples on each side.
// We sweep the subblock in groups of eight columns (two, or one for a width
// of 8), one buffer word (four rows) per column and step. A first pass over a
// group builds the 6x6 sums and the flow (vx, vy) of its 4x4 blocks, and a
// second pass reads the group again and hands bipred_out columns of four sums
// (list 0 plus list 1 plus the offset). Step q works on rows 4q-1 to 4q+2, so
// only two rows per column are carried from one step to the next, and a final
// step without reads finishes row sbH - 1.
module bdof (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              start,
  input              w8,
  input              h8,
  input              slot,
  input              bdof_en,
  input      [13:0]  tag,

  output reg         pr_en,
  output reg [6:0]   pr_addr,
  input      [63:0]  pr_data0,
  input      [63:0]  pr_data1,

  output reg         border_slot,
  input      [1023:0] border_data0,
  input      [1023:0] border_data1,

  output reg         free,

  output             o_valid,
  input              o_ready,
  output reg [71:0]  o_sum,
  output reg [3:0]   o_column,
  output reg [2:0]   o_step,
  output reg         o_final,
  output     [13:0]  o_tag,
  output reg         o_last
);

  // slot context, carried along the pipeline
  localparam CTX_VALID = 0;
  localparam CTX_PASS = 1;
  localparam CTX_GROUP = 2;
  localparam CTX_STEP = 3;
  localparam CTX_POSITION = 6;
  localparam CTX_ENABLE = 10;
  localparam CTX_PARITY = 11;
  localparam CTX_LAST = 12;
  localparam CTX_SLOT = 13;
  localparam CTX_NARROW = 14;
  localparam CTX_FINAL = 15;
  localparam CTX_SHALLOW = 16;
  localparam CW = 17;

  // Column of a position: group 0 covers -1 to 9, group 1 covers 6 to 16.
  // A narrow job stops group 0 at column 8.
  function automatic [4:0] column_of;
    input [CW-1:0] ctx;
    begin
      if (ctx[CTX_GROUP]) begin
        column_of = {1'b0, ctx[CTX_POSITION +: 4]} + 5'd6;
      end else begin
        column_of = {1'b0, ctx[CTX_POSITION +: 4]} - 5'd1;
      end
    end
  endfunction

  // Buffer read for a context, {enable, shape, address}. Columns -1 and sbW
  // come from the border registers, never from the buffer, whose words right
  // of a narrow subblock may be an older subblock's.
  function automatic [9:0] read_of;
    input [CW-1:0] ctx;
    reg [4:0] column;
    reg       edge_column;
    begin
      column = column_of(ctx);
      edge_column = column[4] || (ctx[CTX_NARROW] && column[3]);
      read_of = {ctx[CTX_VALID] && !ctx[CTX_FINAL] && !edge_column,
                 ctx[CTX_SHALLOW], ctx[CTX_NARROW],
                 ctx[CTX_SLOT], column[3:0], ctx[CTX_STEP +: 2]};
    end
  endfunction

  function automatic [3:0] floor_log2;
    input [14:0] value;
    integer i;
    begin
      floor_log2 = 4'd0;
      for (i = 1; i < 15; i = i + 1) begin
        if (value[i]) begin
          floor_log2 = i[3:0];
        end
      end
    end
  endfunction

  function automatic signed [4:0] clip15;
    input signed [20:0] value;
    begin
      if (value > 21'sd15) begin
        clip15 = 5'sd15;
      end else if (value < -21'sd15) begin
        clip15 = -5'sd15;
      end else begin
        clip15 = value[4:0];
      end
    end
  endfunction

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // job intake
  reg        pending;
  reg        pending_slot;
  reg        pending_enable;
  reg        pending_parity;
  reg        pending_narrow;
  reg        pending_shallow;
  reg        job_parity;
  reg [13:0] tag_even;
  reg [13:0] tag_odd;

  // pipeline state, declared here because the clock enable reads it
  reg          generator_active;
  reg [CW-1:0] issue_ctx;
  reg [CW-1:0] flight1_ctx;
  reg [CW-1:0] flight2_ctx;
  reg [CW-1:0] flight3_ctx;
  reg [CW-1:0] capture_ctx;
  reg [CW-1:0] center_ctx;
  reg [CW-1:0] lane_ctx;
  reg [CW-1:0] partial_ctx;
  reg [CW-1:0] term_ctx;
  reg          out_valid;
  reg          flow1_valid;
  reg          flow2_valid;
  reg          flow3_valid;

  wire busy = generator_active || pending || issue_ctx[CTX_VALID] || flight1_ctx[CTX_VALID] ||
              flight2_ctx[CTX_VALID] || flight3_ctx[CTX_VALID] || capture_ctx[CTX_VALID] ||
              center_ctx[CTX_VALID] || lane_ctx[CTX_VALID] || partial_ctx[CTX_VALID] ||
              term_ctx[CTX_VALID] || out_valid ||
              flow1_valid || flow2_valid || flow3_valid;

  // Stalls freeze the gated pipeline, but the buffer reads in flight cannot be
  // held. After a stall we issue the last four reads again, oldest first, and
  // open the clock only in the cycle where the newest of them goes out.
  localparam HOLD_RUN = 3'd0;
  localparam HOLD_WAIT = 3'd1;
  localparam HOLD_REPLAY0 = 3'd2;
  localparam HOLD_REPLAY1 = 3'd3;
  localparam HOLD_REPLAY2 = 3'd4;
  localparam HOLD_REPLAY3 = 3'd5;

  reg [2:0] hold_state;

  wire may_advance = hold_state == HOLD_RUN || hold_state == HOLD_REPLAY3;
  wire advance = may_advance && busy && o_ready;

  wire gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance || !rst_n_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always @(posedge clk) begin
    if (!rst_n_q) begin
      pending <= 1'b0;
      pending_slot <= 1'b0;
      pending_enable <= 1'b0;
      pending_parity <= 1'b0;
      pending_narrow <= 1'b0;
      pending_shallow <= 1'b0;
      job_parity <= 1'b0;
      tag_even <= 14'd0;
      tag_odd <= 14'd0;
      border_slot <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
        pending_slot <= slot;
        pending_enable <= bdof_en;
        pending_parity <= job_parity;
        pending_narrow <= w8;
        pending_shallow <= h8;
        job_parity <= !job_parity;
        border_slot <= slot;
        if (job_parity) begin
          tag_odd <= tag;
        end else begin
          tag_even <= tag;
        end
      end else if (advance && !generator_active) begin
        pending <= 1'b0;
      end
    end
  end

  // Slot generator, pass 0 sums and pass 1 output, group 0 then group 1. A
  // step has 11 positions, or 10 for a narrow job, and a job of height 8
  // ends at step 2.
  reg       generator_pass;
  reg       generator_group;
  reg [2:0] generator_step;
  reg [3:0] generator_position;
  reg       generator_enable;
  reg       generator_parity;
  reg       generator_slot;
  reg       generator_narrow;
  reg       generator_shallow;
  reg [2:0] generator_last_step;
  reg [3:0] generator_last_position;
  reg       generator_final;

  wire generator_end = generator_position == generator_last_position;
  wire generator_last = generator_pass && (generator_group || generator_narrow) && generator_final &&
                        generator_end;

  wire [CW-1:0] generator_ctx = {generator_shallow, generator_final, generator_narrow,
                                 generator_slot, generator_last, generator_parity,
                                 generator_enable, generator_position, generator_step,
                                 generator_group, generator_pass, generator_active};

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      generator_active <= 1'b0;
      generator_pass <= 1'b0;
      generator_group <= 1'b0;
      generator_step <= 3'd0;
      generator_position <= 4'd0;
      generator_enable <= 1'b0;
      generator_parity <= 1'b0;
      generator_slot <= 1'b0;
      generator_narrow <= 1'b0;
      generator_shallow <= 1'b0;
      generator_last_step <= 3'd4;
      generator_last_position <= 4'd10;
      generator_final <= 1'b0;
    end else if (!generator_active) begin
      if (pending) begin
        generator_active <= 1'b1;
        generator_pass <= !pending_enable;
        generator_group <= 1'b0;
        generator_step <= 3'd0;
        generator_position <= 4'd0;
        generator_enable <= pending_enable;
        generator_parity <= pending_parity;
        generator_slot <= pending_slot;
        generator_narrow <= pending_narrow;
        generator_shallow <= pending_shallow;
        generator_last_step <= pending_shallow ? 3'd2 : 3'd4;
        generator_last_position <= pending_narrow ? 4'd9 : 4'd10;
      end
    end else if (!generator_end) begin
      generator_position <= generator_position + 4'd1;
    end else if (!generator_final) begin
      generator_position <= 4'd0;
      generator_step <= generator_step + 3'd1;
      generator_final <= generator_step + 3'd1 == generator_last_step;
    end else begin
      generator_position <= 4'd0;
      generator_step <= 3'd0;
      generator_final <= 1'b0;
      if (!generator_pass) begin
        generator_pass <= 1'b1;
      end else if (!generator_group && !generator_narrow) begin
        generator_group <= 1'b1;
        generator_pass <= !generator_enable;
      end else begin
        generator_active <= 1'b0;
      end
    end
  end

  // reads in flight
  always @(posedge gclk) begin
    if (!rst_n_q) begin
      issue_ctx <= {CW{1'b0}};
      flight1_ctx <= {CW{1'b0}};
      flight2_ctx <= {CW{1'b0}};
      flight3_ctx <= {CW{1'b0}};
    end else begin
      issue_ctx <= generator_ctx;
      flight1_ctx <= issue_ctx;
      flight2_ctx <= flight1_ctx;
      flight3_ctx <= flight2_ctx;
    end
  end

  // read port and stall replay
  reg [9:0] read_next;
  reg [2:0] hold_next;

  always @(*) begin
    read_next = 10'd0;
    hold_next = hold_state;
    case (hold_state)
      HOLD_RUN: begin
        if (advance) begin
          read_next = read_of(generator_ctx);
        end else if (busy) begin
          hold_next = HOLD_WAIT;
        end
      end
      HOLD_WAIT: begin
        if (o_ready) begin
          read_next = read_of(flight3_ctx);
          hold_next = HOLD_REPLAY0;
        end
      end
      HOLD_REPLAY0: begin
        read_next = read_of(flight2_ctx);
        hold_next = HOLD_REPLAY1;
      end
      HOLD_REPLAY1: begin
        read_next = read_of(flight1_ctx);
        hold_next = HOLD_REPLAY2;
      end
      HOLD_REPLAY2: begin
        read_next = read_of(issue_ctx);
        hold_next = HOLD_REPLAY3;
      end
      default: begin
        if (advance) begin
          read_next = read_of(generator_ctx);
          hold_next = HOLD_RUN;
        end else if (!o_ready) begin
          hold_next = HOLD_WAIT;
        end else begin
          hold_next = HOLD_RUN;
        end
      end
    endcase
  end

  reg [1:0] read_shape;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      hold_state <= HOLD_RUN;
      pr_en <= 1'b0;
      pr_addr <= 7'd0;
      read_shape <= 2'd0;
      free <= 1'b0;
    end else begin
      hold_state <= hold_next;
      pr_en <= read_next[9];
      pr_addr <= read_next[6:0];
      read_shape <= read_next[8:7];
      free <= advance && flight3_ctx[CTX_VALID] && flight3_ctx[CTX_LAST];
    end
  end

  // Capture of buffer words and border samples. The edge at position 0 is
  // column -1 and the one at the last position column sbW, so position bit 3
  // picks the right column entries.
  wire [4:0] flight3_column = column_of(flight3_ctx);
  wire       flight3_edge = flight3_column[4] || (flight3_ctx[CTX_NARROW] && flight3_column[3]);
  wire       flight3_right = flight3_ctx[CTX_POSITION + 3];
  wire [5:0] edge_entry = {1'b0, flight3_right, flight3_ctx[CTX_STEP +: 2], 2'd0};
  wire [5:0] row_entry = {1'b1, flight3_ctx[CTX_FINAL], flight3_column[3:0]};

  wire [63:0] edge_word0 = border_data0[{edge_entry, 4'd0} +: 64];
  wire [63:0] edge_word1 = border_data1[{edge_entry, 4'd0} +: 64];
  wire [9:0]  row_high0 = border_data0[{row_entry, 4'd6} +: 10];
  wire [9:0]  row_high1 = border_data1[{row_entry, 4'd6} +: 10];

  reg [63:0] capture0;
  reg [63:0] capture1;
  reg [9:0]  capture_row0;
  reg [9:0]  capture_row1;

  integer k;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      capture_ctx <= {CW{1'b0}};
      capture0 <= 64'd0;
      capture1 <= 64'd0;
      capture_row0 <= 10'd0;
      capture_row1 <= 10'd0;
    end else begin
      capture_ctx <= flight3_ctx;
      capture0 <= pr_data0;
      capture1 <= pr_data1;
      // border columns only serve as neighbors, so only bits 15:6 are taken
      if (flight3_edge) begin
        for (k = 0; k < 4; k = k + 1) begin
          capture0[16*k+6 +: 10] <= edge_word0[16*k+6 +: 10];
          capture1[16*k+6 +: 10] <= edge_word1[16*k+6 +: 10];
        end
      end
      capture_row0 <= row_high0;
      capture_row1 <= row_high1;
    end
  end

  // The sums pass needs gradients of l0 + l1 and the difference l0 - l1, the
  // output pass gradients of l0 - l1 and the sum l0 + l1. Each row of a word is
  // reduced to one pair value (bits 15:6) and one level value for its pass.
  wire capture_output = capture_ctx[CTX_PASS];

  reg signed [10:0] pair[0:3];
  reg signed [16:0] level[0:3];
  reg signed [10:0] pair_row;
  reg signed [10:0] high0;
  reg signed [10:0] high1;
  reg signed [12:0] middle0;
  reg signed [12:0] middle1;
  reg signed [12:0] middle_difference;
  reg signed [16:0] full0;
  reg signed [16:0] full1;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      high0 = {capture0[16*k+15], capture0[16*k+6 +: 10]};
      high1 = {capture1[16*k+15], capture1[16*k+6 +: 10]};
      middle0 = {capture0[16*k+15], capture0[16*k+4 +: 12]};
      middle1 = {capture1[16*k+15], capture1[16*k+4 +: 12]};
      full0 = {capture0[16*k+15], capture0[16*k +: 16]};
      full1 = {capture1[16*k+15], capture1[16*k +: 16]};
      middle_difference = middle0 - middle1;
      if (capture_output) begin
        pair[k] = high0 - high1;
        level[k] = full0 + full1;
      end else begin
        pair[k] = high0 + high1;
        level[k] = {{4{middle_difference[12]}}, middle_difference};
      end
    end
    high0 = {capture_row0[9], capture_row0};
    high1 = {capture_row1[9], capture_row1};
    if (capture_output) begin
      pair_row = high0 - high1;
    end else begin
      pair_row = high0 + high1;
    end
  end

  // center column, left neighbor and the two rows carried between steps
  reg signed [10:0] center_pair[0:3];
  reg signed [16:0] center_level[0:3];
  reg signed [10:0] center_row;
  reg signed [10:0] left_pair[0:2];

  // History entry: pair of row 4q+2, pair of row 4q+3, level of row 4q+3.
  // Entry 10 holds the same column one step back. A narrow job has ten
  // positions a step, so its entries skip entry 1.
  reg [38:0]        history[0:10];
  reg signed [10:0] history_left;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      center_ctx <= {CW{1'b0}};
      center_row <= 11'sd0;
      history_left <= 11'sd0;
      for (k = 0; k < 4; k = k + 1) begin
        center_pair[k] <= 11'sd0;
        center_level[k] <= 17'sd0;
      end
      for (k = 0; k < 3; k = k + 1) begin
        left_pair[k] <= 11'sd0;
      end
      for (k = 0; k < 11; k = k + 1) begin
        history[k] <= 39'd0;
      end
    end else begin
      center_ctx <= capture_ctx;
      center_row <= pair_row;
      for (k = 0; k < 4; k = k + 1) begin
        center_pair[k] <= pair[k];
        center_level[k] <= level[k];
      end
      for (k = 0; k < 3; k = k + 1) begin
        left_pair[k] <= center_pair[k];
      end
      history[0] <= {center_pair[2], center_pair[3], center_level[3]};
      history[1] <= history[0];
      history[2] <= center_ctx[CTX_NARROW] ? history[0] : history[1];
      for (k = 3; k < 11; k = k + 1) begin
        history[k] <= history[k-1];
      end
      history_left <= history[10][27:17];
    end
  end

  // gradients of the four rows at the center column
  wire signed [10:0] carried_pair2 = history[10][38:28];
  wire signed [10:0] carried_pair3 = history[10][27:17];
  wire signed [16:0] carried_level3 = history[10][16:0];
  wire signed [10:0] right_carried = history[9][27:17];
  wire        [2:0]  center_step = center_ctx[CTX_STEP +: 3];
  wire               center_final = center_ctx[CTX_FINAL];

  // flows of the eight blocks of the current group, {vy, vx} per block
  reg [9:0] flow[0:7];

  // The output pass takes the flows of its rows from registers of the lane
  // stage, so that its products start from flops. Read here, a flow must be
  // derived at least seven positions ahead of its first reader. The closest
  // pair is 17 positions apart: block row 1 of a 16x8 subblock, derived in
  // the last step of the sums pass and first read in step 1 of the output
  // pass.
  wire [3:0] center_position = center_ctx[CTX_POSITION +: 4];
  wire       center_right_block = center_ctx[CTX_GROUP] ? center_position >= 4'd6 : center_position >= 4'd5;
  wire [1:0] center_block_row = center_step[1:0];
  wire [1:0] center_upper_row = center_step[1:0] - 2'd1;
  wire [9:0] flow_upper = center_ctx[CTX_ENABLE] ? flow[{center_upper_row, center_right_block}] : 10'd0;
  wire [9:0] flow_lower = center_ctx[CTX_ENABLE] ? flow[{center_block_row, center_right_block}] : 10'd0;

  reg signed [11:0] lane_horizontal[0:3];
  reg signed [11:0] lane_vertical[0:3];
  reg signed [16:0] lane_level[0:3];
  reg        [9:0]  lane_flow_upper;
  reg        [9:0]  lane_flow_lower;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      lane_ctx <= {CW{1'b0}};
      lane_flow_upper <= 10'd0;
      lane_flow_lower <= 10'd0;
      for (k = 0; k < 4; k = k + 1) begin
        lane_horizontal[k] <= 12'sd0;
        lane_vertical[k] <= 12'sd0;
        lane_level[k] <= 17'sd0;
      end
    end else begin
      lane_ctx <= center_ctx;
      lane_flow_upper <= flow_upper;
      lane_flow_lower <= flow_lower;

      lane_horizontal[0] <= right_carried - history_left;
      if (center_final) begin
        lane_vertical[0] <= center_row - carried_pair2;
      end else begin
        lane_vertical[0] <= center_pair[0] - carried_pair2;
      end
      lane_level[0] <= carried_level3;

      if (center_step == 3'd0) begin
        lane_vertical[1] <= center_pair[1] - center_row;
      end else begin
        lane_vertical[1] <= center_pair[1] - carried_pair3;
      end
      lane_vertical[2] <= center_pair[2] - center_pair[0];
      lane_vertical[3] <= center_pair[3] - center_pair[1];

      for (k = 1; k < 4; k = k + 1) begin
        lane_horizontal[k] <= pair[k-1] - left_pair[k-1];
        lane_level[k] <= center_level[k-1];
      end
    end
  end

  // sums pass: the five terms of each row, added over lanes 0-1 and 0-3
  wire [2:0] lane_step = lane_ctx[CTX_STEP +: 3];
  wire [3:0] lane_position = lane_ctx[CTX_POSITION +: 4];
  wire       lane_group = lane_ctx[CTX_GROUP];
  wire       lane_final = lane_ctx[CTX_FINAL];
  wire       lane_narrow = lane_ctx[CTX_NARROW];

  reg        [1:0]  source;
  reg signed [10:0] row_h[0:3];
  reg signed [10:0] row_v[0:3];
  reg signed [12:0] row_diff[0:3];
  reg        [9:0]  magnitude_h;
  reg        [9:0]  magnitude_v;
  reg        [12:0] term_abs_h[0:3];
  reg        [12:0] term_abs_v[0:3];
  reg signed [15:0] term_diff_h[0:3];
  reg signed [15:0] term_diff_v[0:3];
  reg signed [13:0] term_cross[0:3];

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      // rows outside the subblock repeat rows 0 and sbH - 1
      source = k[1:0];
      if (k == 0 && lane_step == 3'd0) begin
        source = 2'd1;
      end
      if (k == 1 && lane_final) begin
        source = 2'd0;
      end
      row_h[k] = lane_horizontal[source][11:1];
      row_v[k] = lane_vertical[source][11:1];
      row_diff[k] = lane_level[source][12:0];
      magnitude_h = row_h[k][10] ? -row_h[k][9:0] : row_h[k][9:0];
      magnitude_v = row_v[k][10] ? -row_v[k][9:0] : row_v[k][9:0];
      term_abs_h[k] = {3'd0, magnitude_h};
      term_abs_v[k] = {3'd0, magnitude_v};
      if (row_h[k] > 11'sd0) begin
        term_diff_h[k] = -{{3{row_diff[k][12]}}, row_diff[k]};
      end else if (row_h[k] < 11'sd0) begin
        term_diff_h[k] = {{3{row_diff[k][12]}}, row_diff[k]};
      end else begin
        term_diff_h[k] = 16'sd0;
      end
      if (row_v[k] > 11'sd0) begin
        term_diff_v[k] = -{{3{row_diff[k][12]}}, row_diff[k]};
        term_cross[k] = {{3{row_h[k][10]}}, row_h[k]};
      end else if (row_v[k] < 11'sd0) begin
        term_diff_v[k] = {{3{row_diff[k][12]}}, row_diff[k]};
        term_cross[k] = -{{3{row_h[k][10]}}, row_h[k]};
      end else begin
        term_diff_v[k] = 16'sd0;
        term_cross[k] = 14'sd0;
      end
    end
  end

  // column -1 repeats column 0 and column sbW repeats column sbW - 1
  wire lane_double = lane_group ? lane_position == 4'd9 :
                     lane_position == 4'd1 || (lane_narrow && lane_position == 4'd8);

  // Rows 4q-1 and 4q also belong to the block row above, so we keep their sum
  // apart from that of rows 4q+1 and 4q+2 until the term register.
  wire        [12:0] upper_abs_h = term_abs_h[0] + term_abs_h[1];
  wire        [12:0] upper_abs_v = term_abs_v[0] + term_abs_v[1];
  wire signed [15:0] upper_diff_h = term_diff_h[0] + term_diff_h[1];
  wire signed [15:0] upper_diff_v = term_diff_v[0] + term_diff_v[1];
  wire signed [13:0] upper_cross = term_cross[0] + term_cross[1];
  wire        [12:0] lower_abs_h = term_abs_h[2] + term_abs_h[3];
  wire        [12:0] lower_abs_v = term_abs_v[2] + term_abs_v[3];
  wire signed [15:0] lower_diff_h = term_diff_h[2] + term_diff_h[3];
  wire signed [15:0] lower_diff_v = term_diff_v[2] + term_diff_v[3];
  wire signed [13:0] lower_cross = term_cross[2] + term_cross[3];

  // output pass: offsets from the flows of the row's block
  reg signed [4:0]  lane_vx[0:3];
  reg signed [4:0]  lane_vy[0:3];
  reg signed [16:0] product_x[0:3];
  reg signed [15:0] product_y[0:3];

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (k == 0) begin
        lane_vx[k] = lane_flow_upper[4:0];
        lane_vy[k] = lane_flow_upper[9:5];
      end else begin
        lane_vx[k] = lane_flow_lower[4:0];
        lane_vy[k] = lane_flow_lower[9:5];
      end
      product_x[k] = lane_vx[k] * lane_horizontal[k];
      product_y[k] = lane_vy[k] * lane_vertical[k];
    end
  end

  // Block controls of the sums pass, index {set, right block}. They are
  // decoded from the lane context and carried with the partial sums to the
  // term register, so that the accumulators see only flops on their selects.
  wire lane_sums = lane_ctx[CTX_VALID] && !lane_ctx[CTX_PASS];
  wire lane_left = lane_position >= 4'd1 && (lane_group ? lane_position <= 4'd6 : lane_position <= 4'd5);
  wire lane_right = lane_position <= (lane_narrow ? 4'd8 : 4'd9) &&
                    (lane_group ? lane_position >= 4'd5 : lane_position >= 4'd4);
  wire lane_first_left = lane_position == 4'd1;
  wire lane_first_right = lane_group ? lane_position == 4'd5 : lane_position == 4'd4;

  reg [3:0] load_next;
  reg [3:0] add_next;
  reg [3:0] upper_next;
  reg       in_block;
  reg       first_column;
  reg       current;
  integer   b;

  // rows 4q-1 to 4q+2 go to block row q, rows 4q-1 and 4q also to q-1
  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      in_block = (b % 2 == 1) ? lane_right : lane_left;
      first_column = (b % 2 == 1) ? lane_first_right : lane_first_left;
      current = (b / 2 == 1) == lane_step[0];
      load_next[b] = lane_sums && in_block && current && !lane_final && first_column;
      add_next[b] = lane_sums && in_block && current && !lane_final && !first_column;
      upper_next[b] = lane_sums && in_block && !current && lane_step != 3'd0;
    end
  end

  // Partial register, shared by the two passes. The sums pass keeps the
  // sums of rows 4q-1 and 4q (bits 71:0) and of rows 4q+1 and 4q+2 (bits
  // 143:72). The output pass keeps the two products of each row and its
  // level, which the term register adds.
  reg [199:0] partial;
  reg         partial_double;
  reg [3:0]   partial_block_load;
  reg [3:0]   partial_block_add;
  reg [3:0]   partial_block_upper;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      partial_ctx <= {CW{1'b0}};
      partial <= 200'd0;
      partial_double <= 1'b0;
      partial_block_load <= 4'd0;
      partial_block_add <= 4'd0;
      partial_block_upper <= 4'd0;
    end else begin
      partial_ctx <= lane_ctx;
      partial_double <= lane_double;
      partial_block_load <= load_next;
      partial_block_add <= add_next;
      partial_block_upper <= upper_next;
      if (lane_ctx[CTX_PASS]) begin
        partial <= {lane_level[3], lane_level[2], lane_level[1], lane_level[0],
                    product_y[3], product_y[2], product_y[1], product_y[0],
                    product_x[3], product_x[2], product_x[1], product_x[0]};
      end else begin
        partial <= {56'd0, lower_cross, lower_diff_v, lower_diff_h, lower_abs_v, lower_abs_h,
                    upper_cross, upper_diff_v, upper_diff_h, upper_abs_v, upper_abs_h};
      end
    end
  end

  // sums of the four rows, from the partial register
  wire        [12:0] partial_upper_abs_h = partial[12:0];
  wire        [12:0] partial_upper_abs_v = partial[25:13];
  wire signed [15:0] partial_upper_diff_h = partial[41:26];
  wire signed [15:0] partial_upper_diff_v = partial[57:42];
  wire signed [13:0] partial_upper_cross = partial[71:58];
  wire        [12:0] all_abs_h = partial_upper_abs_h + partial[84:72];
  wire        [12:0] all_abs_v = partial_upper_abs_v + partial[97:85];
  wire signed [15:0] all_diff_h = partial_upper_diff_h + partial[113:98];
  wire signed [15:0] all_diff_v = partial_upper_diff_v + partial[129:114];
  wire signed [13:0] all_cross = partial_upper_cross + partial[143:130];

  // The narrower fields of the term register hold the upper sums exactly.
  wire [66:0] upper_terms = {partial_upper_cross[12:0], partial_upper_diff_v[14:0], partial_upper_diff_h[14:0],
                             partial_upper_abs_v[11:0], partial_upper_abs_h[11:0]};
  wire [71:0] all_terms = {all_cross, all_diff_v, all_diff_h, all_abs_v, all_abs_h};
  wire [66:0] upper_double = {partial_upper_cross[11:0], 1'b0, partial_upper_diff_v[13:0], 1'b0,
                              partial_upper_diff_h[13:0], 1'b0, partial_upper_abs_v[10:0], 1'b0,
                              partial_upper_abs_h[10:0], 1'b0};
  wire [71:0] all_double = {all_cross[12:0], 1'b0, all_diff_v[14:0], 1'b0, all_diff_h[14:0], 1'b0,
                            all_abs_v[11:0], 1'b0, all_abs_h[11:0], 1'b0};

  // output pass, level plus vx times the horizontal gradient of each row
  reg [71:0] part_x;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      part_x[18*k +: 18] = {partial[132+17*k+16], partial[132+17*k +: 17]} +
                           {partial[17*k+16], partial[17*k +: 17]};
    end
  end

  // term register, shared by the two passes
  reg [138:0] term;
  reg [3:0]   block_load;
  reg [3:0]   block_add;
  reg [3:0]   block_upper;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      term_ctx <= {CW{1'b0}};
      term <= 139'd0;
      block_load <= 4'd0;
      block_add <= 4'd0;
      block_upper <= 4'd0;
    end else begin
      term_ctx <= partial_ctx;
      block_load <= partial_block_load;
      block_add <= partial_block_add;
      block_upper <= partial_block_upper;
      if (partial_ctx[CTX_PASS]) begin
        term <= {3'd0, partial[131:68], part_x};
      end else if (partial_double) begin
        term <= {all_double, upper_double};
      end else begin
        term <= {all_terms, upper_terms};
      end
    end
  end

  // term fields, sums pass, widened to the block sums
  wire        [14:0] upper_gx2 = {3'd0, term[11:0]};
  wire        [14:0] upper_gy2 = {3'd0, term[23:12]};
  wire signed [17:0] upper_gxdi = {{3{term[38]}}, term[38:24]};
  wire signed [17:0] upper_gydi = {{3{term[53]}}, term[53:39]};
  wire signed [15:0] upper_gxgy = {{3{term[66]}}, term[66:54]};
  wire        [14:0] all_gx2 = {2'd0, term[79:67]};
  wire        [14:0] all_gy2 = {2'd0, term[92:80]};
  wire signed [17:0] all_gxdi = {{2{term[108]}}, term[108:93]};
  wire signed [17:0] all_gydi = {{2{term[124]}}, term[124:109]};
  wire signed [15:0] all_gxgy = {{2{term[138]}}, term[138:125]};

  // block sums, index {set, right block}, set = block row parity
  wire        [14:0] sum_gx2[0:3];
  wire        [14:0] sum_gy2[0:3];
  wire signed [17:0] sum_gxdi[0:3];
  wire signed [17:0] sum_gydi[0:3];
  wire signed [15:0] sum_gxgy[0:3];

  wire [2:0] term_step = term_ctx[CTX_STEP +: 3];
  wire [3:0] term_position = term_ctx[CTX_POSITION +: 4];
  wire       term_group = term_ctx[CTX_GROUP];
  wire       term_final = term_ctx[CTX_FINAL];
  wire       term_narrow = term_ctx[CTX_NARROW];
  wire       term_sums = term_ctx[CTX_VALID] && !term_ctx[CTX_PASS];
  wire       current_set = term_step[0];

  genvar block;

  generate
    for (block = 0; block < 4; block = block + 1) begin : g_block
      reg        [14:0] gx2;
      reg        [14:0] gy2;
      reg signed [17:0] gxdi;
      reg signed [17:0] gydi;
      reg signed [15:0] gxgy;
      reg        [14:0] gx2_next;
      reg        [14:0] gy2_next;
      reg signed [17:0] gxdi_next;
      reg signed [17:0] gydi_next;
      reg signed [15:0] gxgy_next;

      always @(*) begin
        gx2_next = gx2;
        gy2_next = gy2;
        gxdi_next = gxdi;
        gydi_next = gydi;
        gxgy_next = gxgy;
        if (!rst_n_q) begin
          gx2_next = 15'd0;
          gy2_next = 15'd0;
          gxdi_next = 18'sd0;
          gydi_next = 18'sd0;
          gxgy_next = 16'sd0;
        end else if (block_load[block]) begin
          gx2_next = all_gx2;
          gy2_next = all_gy2;
          gxdi_next = all_gxdi;
          gydi_next = all_gydi;
          gxgy_next = all_gxgy;
        end else if (block_add[block]) begin
          gx2_next = gx2 + all_gx2;
          gy2_next = gy2 + all_gy2;
          gxdi_next = gxdi + all_gxdi;
          gydi_next = gydi + all_gydi;
          gxgy_next = gxgy + all_gxgy;
        end else if (block_upper[block]) begin
          gx2_next = gx2 + upper_gx2;
          gy2_next = gy2 + upper_gy2;
          gxdi_next = gxdi + upper_gxdi;
          gydi_next = gydi + upper_gydi;
          gxgy_next = gxgy + upper_gxgy;
        end
      end

      // A block's sums are clocked only while the block takes a term.
      wire block_enable = !rst_n_q || block_load[block] || block_add[block] || block_upper[block];
      wire block_clock;

      clock_gate u_sums_gate (
        .clk         (gclk),
        .enable      (block_enable),
        .test_enable (scan_en),
        .gclk        (block_clock)
      );

      always @(posedge block_clock) begin
        gx2 <= gx2_next;
        gy2 <= gy2_next;
        gxdi <= gxdi_next;
        gydi <= gydi_next;
        gxgy <= gxgy_next;
      end

      always @(posedge gclk) begin
        if (rst_n_q !== 1'bx && !scan_en) begin
          if (!block_enable) begin
            assert ({gx2_next, gy2_next, gxdi_next, gydi_next, gxgy_next} ===
                    {gx2, gy2, gxdi, gydi, gxgy})
              else $error("BDOF block sums change behind their closed gate");
          end
        end
      end

      assign sum_gx2[block] = gx2;
      assign sum_gy2[block] = gy2;
      assign sum_gxdi[block] = gxdi;
      assign sum_gydi[block] = gydi;
      assign sum_gxgy[block] = gxgy;
    end
  endgenerate

  // flow derivation, one block at a time, after its last column
  wire take_left = term_sums && term_step != 3'd0 && term_position == (term_group ? 4'd7 : 4'd6);
  wire take_right = term_sums && term_step != 3'd0 && term_position == (term_narrow ? 4'd9 : 4'd10);
  wire [1:0] take_index = {!current_set, take_right};

  reg        [1:0]  flow1_row;
  reg               flow1_right;
  reg        [3:0]  flow1_shift_x;
  reg               flow1_zero_x;
  reg        [3:0]  flow1_shift_y;
  reg               flow1_zero_y;
  reg signed [17:0] flow1_gxdi;
  reg signed [17:0] flow1_gydi;
  reg signed [15:0] flow1_gxgy;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      flow1_valid <= 1'b0;
      flow1_row <= 2'd0;
      flow1_right <= 1'b0;
      flow1_shift_x <= 4'd0;
      flow1_zero_x <= 1'b0;
      flow1_shift_y <= 4'd0;
      flow1_zero_y <= 1'b0;
      flow1_gxdi <= 18'sd0;
      flow1_gydi <= 18'sd0;
      flow1_gxgy <= 16'sd0;
    end else begin
      flow1_valid <= take_left || take_right;
      flow1_row <= term_step[1:0] - 2'd1;
      flow1_right <= take_right;
      flow1_shift_x <= floor_log2(sum_gx2[take_index]);
      flow1_zero_x <= sum_gx2[take_index] == 15'd0;
      flow1_shift_y <= floor_log2(sum_gy2[take_index]);
      flow1_zero_y <= sum_gy2[take_index] == 15'd0;
      flow1_gxdi <= sum_gxdi[take_index];
      flow1_gydi <= sum_gydi[take_index];
      flow1_gxgy <= sum_gxgy[take_index];
    end
  end

  // vx
  wire signed [19:0] scaled_gxdi = {flow1_gxdi, 2'b00};
  wire signed [19:0] shifted_gxdi = scaled_gxdi >>> flow1_shift_x;
  wire signed [4:0]  flow1_vx = flow1_zero_x ? 5'sd0 : clip15({shifted_gxdi[19], shifted_gxdi});

  reg        [1:0]  flow2_row;
  reg               flow2_right;
  reg signed [4:0]  flow2_vx;
  reg        [3:0]  flow2_shift_y;
  reg               flow2_zero_y;
  reg signed [17:0] flow2_gydi;
  reg signed [15:0] flow2_gxgy;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      flow2_valid <= 1'b0;
      flow2_row <= 2'd0;
      flow2_right <= 1'b0;
      flow2_vx <= 5'sd0;
      flow2_shift_y <= 4'd0;
      flow2_zero_y <= 1'b0;
      flow2_gydi <= 18'sd0;
      flow2_gxgy <= 16'sd0;
    end else begin
      flow2_valid <= flow1_valid;
      flow2_row <= flow1_row;
      flow2_right <= flow1_right;
      flow2_vx <= flow1_vx;
      flow2_shift_y <= flow1_shift_y;
      flow2_zero_y <= flow1_zero_y;
      flow2_gydi <= flow1_gydi;
      flow2_gxgy <= flow1_gxgy;
    end
  end

  // 4*sGydI - ((vx*sGxGy) >> 1), the halving drops the product's bit 0
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [20:0] flow2_product = flow2_vx * flow2_gxgy;
  /* verilator lint_on UNUSEDSIGNAL */
  wire signed [20:0] flow2_numerator = {flow2_gydi[17], flow2_gydi, 2'b00} -
                                       {flow2_product[20], flow2_product[20:1]};

  reg        [1:0]  flow3_row;
  reg               flow3_right;
  reg signed [4:0]  flow3_vx;
  reg        [3:0]  flow3_shift_y;
  reg               flow3_zero_y;
  reg signed [20:0] flow3_numerator;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      flow3_valid <= 1'b0;
      flow3_row <= 2'd0;
      flow3_right <= 1'b0;
      flow3_vx <= 5'sd0;
      flow3_shift_y <= 4'd0;
      flow3_zero_y <= 1'b0;
      flow3_numerator <= 21'sd0;
    end else begin
      flow3_valid <= flow2_valid;
      flow3_row <= flow2_row;
      flow3_right <= flow2_right;
      flow3_vx <= flow2_vx;
      flow3_shift_y <= flow2_shift_y;
      flow3_zero_y <= flow2_zero_y;
      flow3_numerator <= flow2_numerator;
    end
  end

  // vy
  wire signed [20:0] shifted_numerator = flow3_numerator >>> flow3_shift_y;
  wire signed [4:0]  flow3_vy = flow3_zero_y ? 5'sd0 : clip15(shifted_numerator);

  // The flow table is clocked only when a flow arrives.
  wire flow_enable = !rst_n_q || flow3_valid;
  wire flow_clock;

  clock_gate u_flow_gate (
    .clk         (gclk),
    .enable      (flow_enable),
    .test_enable (scan_en),
    .gclk        (flow_clock)
  );

  genvar entry;

  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_flow
      localparam [2:0] INDEX = entry;

      wire [9:0] flow_next = !rst_n_q ? 10'd0 :
                             (flow3_valid && {flow3_row, flow3_right} == INDEX) ? {flow3_vy, flow3_vx} : flow[entry];

      always @(posedge flow_clock) begin
        flow[entry] <= flow_next;
      end

      always @(posedge gclk) begin
        if (rst_n_q !== 1'bx && !scan_en) begin
          if (!flow_enable) begin
            assert (flow_next === flow[entry]) else $error("BDOF flow entry changes behind its closed gate");
          end
        end
      end
    end
  endgenerate

  // output columns: group 0 gives columns 0-7 at positions 1-8, group 1
  // columns 8-15 at positions 2-9
  wire [3:0] term_column = term_group ? term_position + 4'd6 : term_position - 4'd1;
  wire       term_output = term_ctx[CTX_VALID] && term_ctx[CTX_PASS] &&
                           (term_group ? term_position >= 4'd2 && term_position <= 4'd9
                                       : term_position >= 4'd1 && term_position <= 4'd8);
  reg        out_parity;
  reg [1:0]  out_shape;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      out_valid <= 1'b0;
      out_parity <= 1'b0;
      out_shape <= 2'd0;
      o_sum <= 72'd0;
      o_column <= 4'd0;
      o_step <= 3'd0;
      o_final <= 1'b0;
      o_last <= 1'b0;
    end else begin
      out_valid <= term_output;
      out_parity <= term_ctx[CTX_PARITY];
      out_shape <= {term_ctx[CTX_SHALLOW], term_narrow};
      for (k = 0; k < 4; k = k + 1) begin
        o_sum[18*k +: 18] <= term[18*k +: 18] + {{2{term[72+16*k+15]}}, term[72+16*k +: 16]};
      end
      o_column <= term_column;
      o_step <= term_step;
      o_final <= term_final;
      o_last <= term_output && term_final && (term_narrow ? term_position == 4'd8 : term_group && term_position == 4'd9);
    end
  end

  // A beat leaves only in a cycle where the pipeline moves, so a frozen output
  // register is never taken twice.
  assign o_valid = out_valid && advance;
  assign o_tag = out_parity ? tag_odd : tag_even;

  always @(posedge clk) begin
    if (rst_n_q) begin
      assert (!(start && (pending || generator_active))) else $error("bdof started while busy");
    end
  end

  // buffer words and border entries stay inside the job's shape
  always @(posedge clk) begin
    if (rst_n_q && pr_en) begin
      assert (!(read_shape[0] && pr_addr[5])) else $error("prediction word read right of the subblock");
      assert (!(read_shape[1] && pr_addr[1])) else $error("prediction word read below the subblock");
    end
    if (rst_n_q && advance && flight3_ctx[CTX_VALID]) begin
      if (flight3_edge && !flight3_ctx[CTX_FINAL]) begin
        assert (!(flight3_ctx[CTX_SHALLOW] && edge_entry[3])) else $error("border column entry below the subblock");
      end
      if (!flight3_edge) begin
        assert (!(flight3_ctx[CTX_NARROW] && row_entry[3])) else $error("border row entry right of the subblock");
      end
    end
  end

  // every job gives sbW beats for each of its sbH / 4 + 1 steps
  reg  [6:0] job_beats;
  wire [6:0] shape_beats = out_shape[0] ? (out_shape[1] ? 7'd24 : 7'd40) : (out_shape[1] ? 7'd48 : 7'd80);

  always @(posedge clk) begin
    if (!rst_n_q) begin
      job_beats <= 7'd0;
    end else if (o_valid) begin
      job_beats <= o_last ? 7'd0 : job_beats + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n_q && o_valid && o_last) begin
      assert (job_beats + 7'd1 == shape_beats) else $error("BDOF job beats do not match its shape");
    end
  end

  // A job lasts from its start to its last beat, and the next one may start
  // before that. The gate is closed while no job is open, up to a start.
  wire      last_beat = o_valid && o_last;
  reg [1:0] open_jobs;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      open_jobs <= 2'd0;
    end else if (start && !last_beat) begin
      open_jobs <= open_jobs + 2'd1;
    end else if (last_beat && !start) begin
      open_jobs <= open_jobs - 2'd1;
    end
  end

  always @(posedge gclk) begin
    if (rst_n_q && !scan_en) begin
      assert (open_jobs != 2'd0 || start) else $error("BDOF clock running while idle");
    end
  end

endmodule

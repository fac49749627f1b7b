// Command FIFO and subblock sequencer. CUs wait in a FIFO of two and are cut
// into 16x16 subblocks in raster order. A subblock starts its search once both
// lists hold its window, a prediction slot is free and the vector FIFO has
// room, and only one subblock searches or interpolates at a time. Window and
// prediction slots are used in the order 0, 1, 0, 1, and BDOF takes the
// prediction slots in the same order.
module weaver_seq (
  input             clk,
  input             rst_n,
  input             enable,

  input             cmd_valid,
  input      [95:0] cmd_data,
  output            cmd_ready,

  output reg [1:0]  win_free0,
  output reg [1:0]  win_free1,
  input             wr_done0,
  input             wr_done_slot0,
  input             wr_done1,
  input             wr_done_slot1,

  output reg        srch_start,
  output reg        sb_win_slot,
  output reg        sb_pred_slot,
  output reg [17:0] sb_mv0_x,
  output reg [17:0] sb_mv0_y,
  output reg [17:0] sb_mv1_x,
  output reg [17:0] sb_mv1_y,
  output reg        sb_dmvr_en,
  output reg        sb_bdof_en,
  output reg        sb_hpel_idx,
  output reg [13:0] sb_tag,

  input             ref_done,
  input      [6:0]  ref_dx,
  input      [6:0]  ref_dy,
  input             ref_bdof_en,
  input             ref_early_exit,
  input             ip_done,

  output reg        bdof_start,
  output reg        bdof_slot,
  output reg        bdof_en,
  output reg [13:0] bdof_tag,
  input             bdof_free,

  output reg        mv_push,
  output reg [31:0] mv_push_data,
  input             mv_full,
  input             sb_done,

  output reg        idle,
  output            busy,
  output reg        ev_subblock,
  output reg        ev_early_exit
);

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // command FIFO
  reg [86:0] entry0;
  reg [86:0] entry1;
  reg        write_pointer;
  reg        read_pointer;
  reg [1:0]  fill;
  reg        ready_q;

  // Ready drops in the first cycle of the unit reset.
  assign cmd_ready = ready_q && rst_n_q;

  wire [86:0] head = read_pointer ? entry1 : entry0;
  wire [17:0] head_mv0_x = head[17:0];
  wire [17:0] head_mv0_y = head[35:18];
  wire [17:0] head_mv1_x = head[53:36];
  wire [17:0] head_mv1_y = head[71:54];
  wire [1:0]  head_width = head[73:72];
  wire [1:0]  head_height = head[75:74];
  wire        head_dmvr_en = head[76];
  wire        head_bdof_en = head[77];
  wire        head_hpel_idx = head[78];
  wire [7:0]  head_tag = head[86:79];

  // subblock position in the head CU
  reg  [5:0] sb_index;
  wire [2:0] size_log2 = {1'b0, head_width} + {1'b0, head_height};
  reg  [5:0] last_index;

  always @(*) begin
    case (size_log2)
      3'd0: last_index = 6'd0;
      3'd1: last_index = 6'd1;
      3'd2: last_index = 6'd3;
      3'd3: last_index = 6'd7;
      3'd4: last_index = 6'd15;
      3'd5: last_index = 6'd31;
      default: last_index = 6'd63;
    endcase
  end

  wire head_last = (sb_index == last_index);

  // slot state
  reg       win_slot;
  reg       pred_slot;
  reg [1:0] pred_free;
  reg [1:0] pred_full;
  reg       running;
  reg       bdof_busy;
  reg       bdof_next;

  wire win_ready0 = win_slot ? !win_free0[1] : !win_free0[0];
  wire win_ready1 = win_slot ? !win_free1[1] : !win_free1[0];
  wire pred_ready = pred_slot ? pred_free[1] : pred_free[0];
  wire start = (fill != 2'd0) && win_ready0 && win_ready1 && pred_ready && !mv_full && !running;
  wire pop = start && head_last;
  wire push = cmd_valid && cmd_ready;
  wire bdof_go = (bdof_next ? pred_full[1] : pred_full[0]) && !bdof_busy;

  reg [1:0] fill_next;

  always @(*) begin
    fill_next = fill;
    if (push && !pop) begin
      fill_next = fill + 2'd1;
    end else if (pop && !push) begin
      fill_next = fill - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      entry0 <= 87'd0;
      entry1 <= 87'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (push && !write_pointer) begin
        entry0 <= cmd_data[86:0];
      end
      if (push && write_pointer) begin
        entry1 <= cmd_data[86:0];
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      fill <= fill_next;
      ready_q <= enable && (fill_next != 2'd2);
    end
  end

  // subblock start and descriptor
  always @(posedge clk) begin
    if (!rst_n_q) begin
      sb_index <= 6'd0;
      srch_start <= 1'b0;
      running <= 1'b0;
      win_slot <= 1'b0;
      pred_slot <= 1'b0;
      sb_win_slot <= 1'b0;
      sb_pred_slot <= 1'b0;
      sb_mv0_x <= 18'd0;
      sb_mv0_y <= 18'd0;
      sb_mv1_x <= 18'd0;
      sb_mv1_y <= 18'd0;
      sb_dmvr_en <= 1'b0;
      sb_bdof_en <= 1'b0;
      sb_hpel_idx <= 1'b0;
      sb_tag <= 14'd0;
    end else begin
      srch_start <= start;
      if (start) begin
        sb_index <= head_last ? 6'd0 : sb_index + 6'd1;
        running <= 1'b1;
        win_slot <= !win_slot;
        pred_slot <= !pred_slot;
        sb_win_slot <= win_slot;
        sb_pred_slot <= pred_slot;
        sb_mv0_x <= head_mv0_x;
        sb_mv0_y <= head_mv0_y;
        sb_mv1_x <= head_mv1_x;
        sb_mv1_y <= head_mv1_y;
        sb_dmvr_en <= head_dmvr_en;
        sb_bdof_en <= head_bdof_en;
        sb_hpel_idx <= head_hpel_idx;
        sb_tag <= {sb_index, head_tag};
      end else if (ip_done) begin
        running <= 1'b0;
      end
    end
  end

  // Window slots are free from reset and after the interpolation of the
  // subblock that used them, until their writer fills them again.
  always @(posedge clk) begin
    if (!rst_n_q) begin
      win_free0 <= 2'b11;
      win_free1 <= 2'b11;
    end else begin
      if (ip_done && !sb_win_slot) begin
        win_free0[0] <= 1'b1;
        win_free1[0] <= 1'b1;
      end
      if (ip_done && sb_win_slot) begin
        win_free0[1] <= 1'b1;
        win_free1[1] <= 1'b1;
      end
      if (wr_done0 && !wr_done_slot0) begin
        win_free0[0] <= 1'b0;
      end
      if (wr_done0 && wr_done_slot0) begin
        win_free0[1] <= 1'b0;
      end
      if (wr_done1 && !wr_done_slot1) begin
        win_free1[0] <= 1'b0;
      end
      if (wr_done1 && wr_done_slot1) begin
        win_free1[1] <= 1'b0;
      end
    end
  end

  // prediction slots and their records
  reg [13:0] slot_tag0;
  reg [13:0] slot_tag1;
  reg        slot_bdof_en0;
  reg        slot_bdof_en1;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      pred_free <= 2'b11;
      pred_full <= 2'b00;
      slot_tag0 <= 14'd0;
      slot_tag1 <= 14'd0;
      slot_bdof_en0 <= 1'b0;
      slot_bdof_en1 <= 1'b0;
      bdof_busy <= 1'b0;
      bdof_next <= 1'b0;
      bdof_start <= 1'b0;
      bdof_slot <= 1'b0;
      bdof_en <= 1'b0;
      bdof_tag <= 14'd0;
    end else begin
      if (start && !pred_slot) begin
        pred_free[0] <= 1'b0;
      end
      if (start && pred_slot) begin
        pred_free[1] <= 1'b0;
      end
      if (bdof_free && !bdof_slot) begin
        pred_free[0] <= 1'b1;
      end
      if (bdof_free && bdof_slot) begin
        pred_free[1] <= 1'b1;
      end

      if (ref_done && !sb_pred_slot) begin
        slot_tag0 <= sb_tag;
        slot_bdof_en0 <= ref_bdof_en;
      end
      if (ref_done && sb_pred_slot) begin
        slot_tag1 <= sb_tag;
        slot_bdof_en1 <= ref_bdof_en;
      end

      if (ip_done && !sb_pred_slot) begin
        pred_full[0] <= 1'b1;
      end
      if (ip_done && sb_pred_slot) begin
        pred_full[1] <= 1'b1;
      end
      if (bdof_go && !bdof_next) begin
        pred_full[0] <= 1'b0;
      end
      if (bdof_go && bdof_next) begin
        pred_full[1] <= 1'b0;
      end

      bdof_start <= bdof_go;
      if (bdof_go) begin
        bdof_busy <= 1'b1;
        bdof_next <= !bdof_next;
        bdof_slot <= bdof_next;
        bdof_en <= bdof_next ? slot_bdof_en1 : slot_bdof_en0;
        bdof_tag <= bdof_next ? slot_tag1 : slot_tag0;
      end else if (bdof_free) begin
        bdof_busy <= 1'b0;
      end
    end
  end

  // vector beat, events and status
  reg [2:0] in_flight;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      mv_push <= 1'b0;
      mv_push_data <= 32'd0;
      ev_subblock <= 1'b0;
      ev_early_exit <= 1'b0;
      in_flight <= 3'd0;
      idle <= 1'b1;
    end else begin
      mv_push <= ref_done;
      if (ref_done) begin
        mv_push_data <= {3'd0, ref_dy, ref_dx, sb_dmvr_en, sb_tag};
      end
      ev_subblock <= sb_done;
      ev_early_exit <= ref_done && ref_early_exit;
      if (srch_start && !sb_done) begin
        in_flight <= in_flight + 3'd1;
      end else if (sb_done && !srch_start) begin
        in_flight <= in_flight - 3'd1;
      end
      idle <= (fill == 2'd0) && (in_flight == 3'd0) && !srch_start;
    end
  end

  assign busy = !idle;

endmodule

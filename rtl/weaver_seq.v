// Command FIFO and subblock sequencer. CUs wait in a FIFO of two and are cut
// into subblocks of up to 16x16 in raster order. A subblock starts its search
// once both lists hold its window, its prediction slot is free and the vector
// FIFO has room, and only one subblock searches or interpolates at a time.
// Window and prediction slots are used in the order 0, 1, 0, 1, so one pointer
// serves both, and BDOF takes the prediction slots in the same order. An 8x8
// CU is not searched and passes the refinement with a forced result.
module weaver_seq (
  input         clk,
  input         rst_n,
  input         enable,

  input         cmd_valid,
  input  [95:0] cmd_data,
  output        cmd_ready,

  output [1:0]  win_free0,
  output [1:0]  win_free1,
  input         wr_done0,
  input         wr_done_slot0,
  input  [1:0]  wr_done_shape0,
  input         wr_done1,
  input         wr_done_slot1,
  input  [1:0]  wr_done_shape1,

  output reg    srch_start,
  output        sb_win_slot,
  output        sb_pred_slot,
  output [17:0] sb_mv0_x,
  output [17:0] sb_mv0_y,
  output [17:0] sb_mv1_x,
  output [17:0] sb_mv1_y,
  output        sb_dmvr_en,
  output        sb_bdof_en,
  output        sb_hpel_idx,
  output [13:0] sb_tag,
  output        sb_w8,
  output        sb_h8,
  output        srch_search,

  input         ref_done,
  input  [6:0]  ref_dx,
  input  [6:0]  ref_dy,
  input         ref_bdof_en,
  input         ref_early_exit,
  input         ip_done,

  output reg    bdof_start,
  output        bdof_slot,
  output        bdof_en,
  output [13:0] bdof_tag,
  output        bdof_w8,
  output        bdof_h8,
  input         bdof_free,

  output        mv_push,
  output [31:0] mv_push_data,
  input         mv_full,
  input         mv_pending,
  input         sb_done,

  output reg    idle,
  output        busy,
  output reg    ev_subblock,
  output reg    ev_early_exit,
  output reg    shape_error
);

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Command FIFO behind an input register. The head stays in the FIFO until
  // the interpolation of its last subblock is done, so it doubles as the
  // descriptor. A size code under a set width-8 or height-8 bit is stored as
  // 0, which gives the subblock count of the 8-sample side.
  reg [88:0] command;
  reg        command_valid;
  reg [88:0] entry0;
  reg [88:0] entry1;
  reg        write_pointer;
  reg        read_pointer;
  reg [1:0]  fill;
  reg        ready_q;

  wire [88:0] head = read_pointer ? entry1 : entry0;

  wire [1:0]  width_code = command[87] ? 2'd0 : command[73:72];
  wire [1:0]  height_code = command[88] ? 2'd0 : command[75:74];
  wire [88:0] entry_data = {command[88:76], height_code, width_code, command[71:0]};
  wire        size_error = (command[87] && command[73:72] != 2'd0) || (command[88] && command[75:74] != 2'd0);

  // subblock position in the head CU
  reg  [5:0] sb_index;
  wire [2:0] size_log2 = {1'b0, head[73:72]} + {1'b0, head[75:74]};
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

  // The head and the index are steady from the start of a subblock to its
  // ip_done, so a registered compare is exact when it is used and keeps the
  // FIFO select fan-out off the ready path.
  reg head_last;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      head_last <= 1'b0;
    end else begin
      head_last <= (sb_index == last_index);
    end
  end

  // slot state
  reg       slot;
  reg [1:0] window_free0;
  reg [1:0] window_free1;
  reg [1:0] pred_free;
  reg [1:0] pred_full;
  reg       running;
  reg       bdof_busy;
  reg       bdof_pointer;

  wire window_full0 = slot ? !window_free0[1] : !window_free0[0];
  wire window_full1 = slot ? !window_free1[1] : !window_free1[0];
  wire pred_ready = slot ? pred_free[1] : pred_free[0];
  wire start = (fill != 2'd0) && window_full0 && window_full1 && pred_ready && !mv_full && !running;
  wire pop = ip_done && head_last;
  wire push = command_valid;
  wire bdof_go = (bdof_pointer ? pred_full[1] : pred_full[0]) && !bdof_busy;

  reg [1:0] fill_next;

  always @(*) begin
    fill_next = fill;
    if (push && !pop) begin
      fill_next = fill + 2'd1;
    end else if (pop && !push) begin
      fill_next = fill - 2'd1;
    end
  end

  // An entry that holds no command follows the input register.
  wire entry_open0 = (fill == 2'd0) || ((fill == 2'd1) && read_pointer);
  wire entry_open1 = (fill == 2'd0) || ((fill == 2'd1) && !read_pointer);

  // A command waits one cycle in the input register, so cmd_valid and
  // cmd_data meet only that register and the ready flop. The register counts
  // as a FIFO place, which keeps the block at two commands, and it always
  // moves on in the next cycle. Ready drops in the first cycle of the unit
  // reset. Its register samples the reset input ahead of rst_n_q, so that
  // the port is driven by the flop alone and the unit's reset fan-out stays
  // off the port path.
  wire take = cmd_valid && ready_q;

  assign cmd_ready = ready_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      command <= 89'd0;
      command_valid <= 1'b0;
      entry0 <= 89'd0;
      entry1 <= 89'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fill <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (ready_q) begin
        command <= cmd_data[88:0];
      end
      command_valid <= take;
      if (entry_open0) begin
        entry0 <= entry_data;
      end
      if (entry_open1) begin
        entry1 <= entry_data;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      fill <= fill_next;
      ready_q <= rst_n && enable && (fill_next == 2'd0 || (fill_next == 2'd1 && !take));
    end
  end

  always @(posedge clk) begin
    if (rst_n_q && command_valid) begin
      assert (fill != 2'd2) else $error("command in the input register with the FIFO full");
    end
  end

  // descriptor
  assign sb_win_slot = slot;
  assign sb_pred_slot = slot;
  assign sb_mv0_x = head[17:0];
  assign sb_mv0_y = head[35:18];
  assign sb_mv1_x = head[53:36];
  assign sb_mv1_y = head[71:54];
  assign sb_dmvr_en = head[76];
  assign sb_bdof_en = head[77];
  assign sb_hpel_idx = head[78];
  assign sb_tag = {sb_index, head[86:79]};

  // Shape of the subblock, taken at its start and held to the next start,
  // so that the units far from the FIFO see a flop.
  reg w8_q;
  reg h8_q;
  reg search_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      w8_q <= 1'b0;
      h8_q <= 1'b0;
      search_q <= 1'b1;
    end else if (start) begin
      w8_q <= head[87];
      h8_q <= head[88];
      search_q <= !(head[87] && head[88]);
    end
  end

  assign sb_w8 = w8_q;
  assign sb_h8 = h8_q;
  assign srch_search = search_q;

  // subblock start, and the step to the next subblock after interpolation
  always @(posedge clk) begin
    if (!rst_n_q) begin
      srch_start <= 1'b0;
      running <= 1'b0;
      sb_index <= 6'd0;
      slot <= 1'b0;
    end else begin
      srch_start <= start;
      if (start) begin
        running <= 1'b1;
      end else if (ip_done) begin
        running <= 1'b0;
        sb_index <= head_last ? 6'd0 : sb_index + 6'd1;
        slot <= !slot;
      end
    end
  end

  // Window slots are free from reset and after the interpolation of the
  // subblock that used them, until their writer fills them again.
  always @(posedge clk) begin
    if (!rst_n_q) begin
      window_free0 <= 2'b11;
      window_free1 <= 2'b11;
    end else begin
      if (ip_done && !slot) begin
        window_free0[0] <= 1'b1;
        window_free1[0] <= 1'b1;
      end
      if (ip_done && slot) begin
        window_free0[1] <= 1'b1;
        window_free1[1] <= 1'b1;
      end
      if (wr_done0 && !wr_done_slot0) begin
        window_free0[0] <= 1'b0;
      end
      if (wr_done0 && wr_done_slot0) begin
        window_free0[1] <= 1'b0;
      end
      if (wr_done1 && !wr_done_slot1) begin
        window_free1[0] <= 1'b0;
      end
      if (wr_done1 && wr_done_slot1) begin
        window_free1[1] <= 1'b0;
      end
    end
  end

  assign win_free0 = window_free0;
  assign win_free1 = window_free1;

  // Shape flags of each window slot, {w8, h8}. A record holds from wr_done
  // until the slot is freed after its subblock, so it is steady at the start.
  reg [1:0] window_shape0 [0:1];
  reg [1:0] window_shape1 [0:1];

  always @(posedge clk) begin
    if (!rst_n_q) begin
      window_shape0[0] <= 2'd0;
      window_shape0[1] <= 2'd0;
      window_shape1[0] <= 2'd0;
      window_shape1[1] <= 2'd0;
    end else begin
      if (wr_done0 && !wr_done_slot0) begin
        window_shape0[0] <= wr_done_shape0;
      end
      if (wr_done0 && wr_done_slot0) begin
        window_shape0[1] <= wr_done_shape0;
      end
      if (wr_done1 && !wr_done_slot1) begin
        window_shape1[0] <= wr_done_shape1;
      end
      if (wr_done1 && wr_done_slot1) begin
        window_shape1[1] <= wr_done_shape1;
      end
    end
  end

  // Shape errors: a window whose flags differ from its command, checked in
  // the cycle after the start, and a size bit over a non-zero size code,
  // flagged at acceptance.
  wire [1:0] subblock_shape = {w8_q, h8_q};
  wire       window_mismatch = (window_shape0[slot] != subblock_shape) || (window_shape1[slot] != subblock_shape);
  reg        size_error_q;
  reg        mismatch_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      size_error_q <= 1'b0;
      mismatch_q <= 1'b0;
      shape_error <= 1'b0;
    end else begin
      size_error_q <= push && size_error;
      mismatch_q <= srch_start && window_mismatch;
      shape_error <= size_error_q || mismatch_q;
    end
  end

  // Prediction slots and their records. A record is written at ref_done and
  // read by BDOF after ip_done, and it cannot change again before bdof_free
  // frees its slot, so the BDOF descriptor is taken from it directly.
  reg [13:0] slot_tag0;
  reg [13:0] slot_tag1;
  reg        slot_bdof_en0;
  reg        slot_bdof_en1;
  reg [1:0]  slot_shape0;
  reg [1:0]  slot_shape1;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      pred_free <= 2'b11;
      pred_full <= 2'b00;
      slot_tag0 <= 14'd0;
      slot_tag1 <= 14'd0;
      slot_bdof_en0 <= 1'b0;
      slot_bdof_en1 <= 1'b0;
      slot_shape0 <= 2'd0;
      slot_shape1 <= 2'd0;
      bdof_busy <= 1'b0;
      bdof_pointer <= 1'b0;
      bdof_start <= 1'b0;
    end else begin
      if (start && !slot) begin
        pred_free[0] <= 1'b0;
      end
      if (start && slot) begin
        pred_free[1] <= 1'b0;
      end
      if (bdof_free && !bdof_pointer) begin
        pred_free[0] <= 1'b1;
      end
      if (bdof_free && bdof_pointer) begin
        pred_free[1] <= 1'b1;
      end

      if (ref_done && !slot) begin
        slot_tag0 <= sb_tag;
        slot_bdof_en0 <= ref_bdof_en;
        slot_shape0 <= subblock_shape;
      end
      if (ref_done && slot) begin
        slot_tag1 <= sb_tag;
        slot_bdof_en1 <= ref_bdof_en;
        slot_shape1 <= subblock_shape;
      end

      if (ip_done && !slot) begin
        pred_full[0] <= 1'b1;
      end
      if (ip_done && slot) begin
        pred_full[1] <= 1'b1;
      end
      if (bdof_go && !bdof_pointer) begin
        pred_full[0] <= 1'b0;
      end
      if (bdof_go && bdof_pointer) begin
        pred_full[1] <= 1'b0;
      end

      bdof_start <= bdof_go;
      if (bdof_go) begin
        bdof_busy <= 1'b1;
      end else if (bdof_free) begin
        bdof_busy <= 1'b0;
        bdof_pointer <= !bdof_pointer;
      end
    end
  end

  assign bdof_slot = bdof_pointer;
  assign bdof_en = bdof_pointer ? slot_bdof_en1 : slot_bdof_en0;
  assign bdof_tag = bdof_pointer ? slot_tag1 : slot_tag0;
  assign bdof_w8 = bdof_pointer ? slot_shape1[1] : slot_shape0[1];
  assign bdof_h8 = bdof_pointer ? slot_shape1[0] : slot_shape0[0];

  // The refinement holds its offset until the next search, so the vector
  // beat leaves with ref_done. An 8x8 CU is never refined.
  assign mv_push = ref_done;
  assign mv_push_data = {3'd0, ref_dy, ref_dx, sb_dmvr_en && search_q, sb_tag};

  // events and status
  reg [2:0] in_flight;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      ev_subblock <= 1'b0;
      ev_early_exit <= 1'b0;
      in_flight <= 3'd0;
      idle <= 1'b1;
    end else begin
      ev_subblock <= sb_done;
      ev_early_exit <= ref_done && ref_early_exit;
      if (srch_start && !sb_done) begin
        in_flight <= in_flight + 3'd1;
      end else if (sb_done && !srch_start) begin
        in_flight <= in_flight - 3'd1;
      end
      idle <= (fill == 2'd0) && (in_flight == 3'd0) && !srch_start && !mv_pending;
    end
  end

  assign busy = !idle;

  always @(posedge clk) begin
    if (rst_n_q && running) begin
      assert ({head[88], head[87]} == {h8_q, w8_q}) else $error("subblock shape changed before its interpolation ended");
    end
  end

endmodule

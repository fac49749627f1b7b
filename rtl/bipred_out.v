// Bi-prediction average and the south ports.
// Each beat from bdof is one column of four sums (rows 4q-1 to 4q+2). We
// round, shift and clip them to 10 bits, collect four columns in a tile buffer
// and read it out row by row as pred beats. The pred beats leave through an
// output register with a two-entry queue behind it, and the vector beats
// through a two-entry queue of their own.
//
// Beat order within a subblock: columns 0-7 first, then 8-15 if the subblock
// is 16 wide. Within each half the rows come in bands 0-2, 3-6 and so on to a
// final band of row sbH - 1 alone, and within a band the left quad gives its
// rows top to bottom before the right quad.
module bipred_out (
  input             clk,
  input             rst_n,

  input             i_valid,
  output reg        i_ready,
  input      [71:0] i_sum,
  input      [3:0]  i_column,
  input      [2:0]  i_step,
  input             i_final,
  input      [13:0] i_tag,
  input             i_last,

  output reg        pred_valid,
  output     [63:0] pred_data,
  input             pred_ready,

  input             mv_push,
  input      [31:0] mv_push_data,
  output reg        mv_full,
  output reg        mv_valid,
  output reg [31:0] mv_data,
  input             mv_ready,

  output reg        sb_done,
  output reg        stall
);

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // rounding: (sum + 2*8192 + 16) >> 5, clipped to 10 bits
  reg [39:0] rounded;
  /* verilator lint_off UNUSEDSIGNAL */
  reg signed [18:0] biased;
  /* verilator lint_on UNUSEDSIGNAL */

  integer k;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      biased = {i_sum[18*k+17], i_sum[18*k +: 18]} + 19'sd16400;
      if (biased[18]) begin
        rounded[10*k +: 10] = 10'd0;
      end else if (biased[17:15] != 3'd0) begin
        rounded[10*k +: 10] = 10'd1023;
      end else begin
        rounded[10*k +: 10] = biased[14:5];
      end
    end
  end

  // One 4x4 tile buffer. A tile is written by columns and read by rows, and
  // the next tile is written across the lines that the reads have freed, so
  // the write direction flips from tile to tile.
  reg [9:0]  tile[0:15];
  reg        write_across;
  reg [1:0]  write_count;
  reg        read_active;
  reg        read_across;
  reg [1:0]  read_row;
  reg [1:0]  read_step;
  reg        read_final;
  reg [1:0]  read_quad;
  reg [13:0] read_tag;
  reg        read_tile_last;

  wire write_fire = i_valid && i_ready;
  wire write_end = write_fire && write_count == 2'd3;

  // tile rows: band 0 has no row -1, the final band holds only row sbH - 1
  wire [1:0] final_row = read_final ? 2'd0 : 2'd3;
  wire       read_end = read_row == final_row;
  wire       read_last = read_tile_last && read_end;
  wire [3:0] read_image_row = {read_step, read_row} - 4'd1;

  reg [39:0] read_samples;

  always @(*) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (read_across) begin
        read_samples[10*k +: 10] = tile[{k[1:0], read_row}];
      end else begin
        read_samples[10*k +: 10] = tile[{read_row, k[1:0]}];
      end
    end
  end

  // Output register and a two-entry queue behind it. The tile reads see
  // only the registered room flag, which counts a beat on the port as not
  // taken, so pred_ready reaches no register outside this stage. Room stays
  // high while beats stream, because the queue is then empty.
  reg        out_last;
  reg [59:0] out_data;
  reg [1:0]  queue_valid;
  reg        queue_older;
  reg [59:0] queue_data [0:1];
  reg [1:0]  queue_last;
  reg        room;

  wire read_fire = read_active && room;
  wire [59:0] read_beat = {read_quad, read_image_row, read_tag[13:8], read_tag[7:0], read_samples};
  wire queue_empty = queue_valid == 2'b00;
  wire out_open = !pred_valid || pred_ready;
  wire room_next = !(queue_valid[0] && queue_valid[1]) && !(!queue_empty && read_fire);

  // A beat joins the free entry, entry 0 first, and the head is the older
  // entry while both are taken. The valid bits after this cycle are worked
  // out with the output register open and closed, so that pred_ready only
  // selects between them.
  wire       queue_head = (queue_valid == 2'b11) ? queue_older : queue_valid[1];
  wire [1:0] head_mask = queue_empty ? 2'b00 : (queue_head ? 2'b10 : 2'b01);
  wire [1:0] tail_mask = queue_valid[0] ? 2'b10 : 2'b01;
  wire [1:0] valid_open = (queue_valid & ~head_mask) | (read_fire && !queue_empty ? tail_mask : 2'b00);
  wire [1:0] valid_closed = queue_valid | (read_fire ? tail_mask : 2'b00);

  // next read state, for the registered ready
  reg       read_active_next;
  reg [1:0] read_row_next;
  reg [1:0] write_count_next;

  always @(*) begin
    read_active_next = read_active;
    read_row_next = read_row;
    if (read_fire && read_end) begin
      read_active_next = 1'b0;
    end else if (read_fire) begin
      read_row_next = read_row + 2'd1;
    end
    if (write_end) begin
      read_active_next = 1'b1;
      read_row_next = i_step == 3'd0 ? 2'd1 : 2'd0;
    end
    write_count_next = write_fire ? write_count + 2'd1 : write_count;
  end

  // Column k of a tile overwrites row k of the tile before it, so it may come
  // only once that row has left, at the latest in the same cycle.
  wire ready_next = !read_active_next || read_row_next > write_count_next ||
                    (read_row_next == write_count_next && room_next);

  integer row;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      for (k = 0; k < 16; k = k + 1) begin
        tile[k] <= 10'd0;
      end
      write_across <= 1'b0;
      write_count <= 2'd0;
      read_active <= 1'b0;
      read_across <= 1'b0;
      read_row <= 2'd0;
      read_step <= 2'd0;
      read_final <= 1'b0;
      read_quad <= 2'd0;
      read_tag <= 14'd0;
      read_tile_last <= 1'b0;
      i_ready <= 1'b0;
    end else begin
      read_active <= read_active_next;
      read_row <= read_row_next;
      write_count <= write_count_next;
      i_ready <= ready_next;

      if (write_fire) begin
        for (row = 0; row < 4; row = row + 1) begin
          for (k = 0; k < 4; k = k + 1) begin
            if (!write_across && k[1:0] == write_count) begin
              tile[4*row + k] <= rounded[10*row +: 10];
            end
            if (write_across && row[1:0] == write_count) begin
              tile[4*row + k] <= rounded[10*k +: 10];
            end
          end
        end
      end

      if (write_end) begin
        write_across <= !write_across;
        read_across <= write_across;
        read_step <= i_step[1:0];
        read_final <= i_final;
        read_quad <= i_column[3:2];
        read_tag <= i_tag;
        read_tile_last <= i_last;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n_q) begin
      pred_valid <= 1'b0;
      out_data <= 60'd0;
      out_last <= 1'b0;
      queue_valid <= 2'b00;
      queue_older <= 1'b0;
      queue_data[0] <= 60'd0;
      queue_data[1] <= 60'd0;
      queue_last <= 2'b00;
      room <= 1'b0;
    end else begin
      room <= room_next;

      if (out_open) begin
        pred_valid <= !queue_empty || read_fire;
        out_data <= queue_empty ? read_beat : queue_data[queue_head];
        out_last <= queue_empty ? read_last : queue_last[queue_head];
      end

      // A free entry follows the read beat, so its data needs no port ready.
      for (k = 0; k < 2; k = k + 1) begin
        if (!queue_valid[k]) begin
          queue_data[k] <= read_beat;
          queue_last[k] <= read_last;
        end
      end
      queue_valid <= out_open ? valid_open : valid_closed;
      if (read_fire && queue_valid != 2'b11) begin
        queue_older <= queue_valid[1];
      end
    end
  end

  assign pred_data = {4'd0, out_data};

  // Vector queue, head on the port. A free second entry follows the pushed
  // beat, and the valid and full flags after this cycle are worked out with
  // the head open and closed, so that mv_ready only selects.
  reg        mv_second_valid;
  reg [31:0] mv_second;

  wire mv_open = !mv_valid || mv_ready;
  wire mv_taken_open = mv_second_valid && mv_push;
  wire mv_taken_closed = mv_second_valid || mv_push;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      mv_valid <= 1'b0;
      mv_data <= 32'd0;
      mv_second_valid <= 1'b0;
      mv_second <= 32'd0;
      mv_full <= 1'b0;
    end else begin
      if (mv_open) begin
        mv_valid <= mv_second_valid || mv_push;
        mv_data <= mv_second_valid ? mv_second : mv_push_data;
      end
      if (mv_open || !mv_second_valid) begin
        mv_second <= mv_push_data;
      end
      mv_second_valid <= mv_open ? mv_taken_open : mv_taken_closed;
      mv_full <= mv_open ? mv_taken_open : mv_taken_closed;
    end
  end

  // events for the counters
  always @(posedge clk) begin
    if (!rst_n_q) begin
      sb_done <= 1'b0;
      stall <= 1'b0;
    end else begin
      sb_done <= pred_valid && pred_ready && out_last;
      stall <= (pred_valid && !pred_ready) || (mv_valid && !mv_ready);
    end
  end

  always @(posedge clk) begin
    if (rst_n_q) begin
      assert (!(mv_push && mv_second_valid && !mv_open)) else $error("vector queue overflow");
      assert (!(read_fire && !(out_open && queue_empty) && queue_valid == 2'b11)) else $error("pred queue overflow");
      assert (!write_fire || i_column[1:0] == write_count) else $error("tile columns out of order");
      assert (!(write_fire && i_last && !i_final)) else $error("last beat of a subblock outside the final band");
      assert (!(write_end && read_active && !(read_fire && read_end))) else $error("tile written over unread rows");
    end
  end

endmodule

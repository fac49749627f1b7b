// DMVR, BDOF and luma interpolation block, one decoding pipe
module weaver_dmvr #(
  parameter LANES = 2
) (
  input          core_clk,
  input          core_rst_n,
  input          cfg_clk,
  input          cfg_rst_n,

  input          cmd_valid,
  input  [95:0]  cmd_data,
  output         cmd_ready,
  input          win0_valid,
  input  [63:0]  win0_data,
  output         win0_ready,
  input          win1_valid,
  input  [63:0]  win1_data,
  output         win1_ready,

  output         pred_valid,
  output [63:0]  pred_data,
  input          pred_ready,
  output         mv_valid,
  output [31:0]  mv_data,
  input          mv_ready,

  input          cfg_req,
  input          cfg_we,
  input  [15:0]  cfg_addr,
  input  [31:0]  cfg_wdata,
  output         cfg_ack,
  output [31:0]  cfg_rdata,

  input          scan_en,
  input          test_mode,
  input  [7:0]   scan_in,
  output [7:0]   scan_out
);

  // Scan chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = 8'd0;

  // resets
  wire core_rst_sync_n;
  wire cfg_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // register port
  wire        acc_valid;
  wire        acc_we;
  wire [15:0] acc_addr;
  wire [31:0] acc_wdata;
  wire [31:0] acc_rdata;
  wire        ctrl_enable;
  wire        seq_idle;
  wire        seq_busy;
  wire        ev_subblock;
  wire        ev_stall;
  wire        ev_early_exit;
  wire        frame_error0;
  wire        frame_error1;
  wire        shape_error;

  cfg_bridge u_cfg_bridge (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_sync_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .acc_valid (acc_valid),
    .acc_we    (acc_we),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  cfg_regs u_cfg_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .enable         (ctrl_enable),
    .idle           (seq_idle),
    .ev_busy        (seq_busy),
    .ev_subblock    (ev_subblock),
    .ev_stall       (ev_stall),
    .ev_early_exit  (ev_early_exit),
    .ev_error       (frame_error0 | frame_error1 | shape_error)
  );

  // sequencer and subblock descriptor
  wire [1:0]  win_free0;
  wire [1:0]  win_free1;
  wire        wr_done0;
  wire        wr_done_slot0;
  wire [1:0]  wr_done_shape0;
  wire        wr_done1;
  wire        wr_done_slot1;
  wire [1:0]  wr_done_shape1;
  wire        srch_start;
  wire        sb_win_slot;
  wire        sb_pred_slot;
  wire [17:0] sb_mv0_x;
  wire [17:0] sb_mv0_y;
  wire [17:0] sb_mv1_x;
  wire [17:0] sb_mv1_y;
  wire        sb_dmvr_en;
  wire        sb_bdof_en;
  wire        sb_hpel_idx;
  wire [13:0] sb_tag;
  wire        sb_w8;
  wire        sb_h8;
  wire        srch_search;
  wire        sad_last;
  wire        ref_done;
  wire [6:0]  ref_dx;
  wire [6:0]  ref_dy;
  wire        ref_bdof_en;
  wire        ref_early_exit;
  wire        ip_done0;
  wire        ip_done1;
  wire        bdof_start;
  wire        bdof_slot;
  wire        bdof_en;
  wire [13:0] bdof_tag;
  wire        bdof_w8;
  wire        bdof_h8;
  wire        bdof_free;
  wire        mv_push;
  wire [31:0] mv_push_data;
  wire        mv_full;
  wire        sb_done;

  weaver_seq u_seq (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .enable         (ctrl_enable),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .win_free0      (win_free0),
    .win_free1      (win_free1),
    .wr_done0       (wr_done0),
    .wr_done_slot0  (wr_done_slot0),
    .wr_done_shape0 (wr_done_shape0),
    .wr_done1       (wr_done1),
    .wr_done_slot1  (wr_done_slot1),
    .wr_done_shape1 (wr_done_shape1),
    .srch_start     (srch_start),
    .sb_win_slot    (sb_win_slot),
    .sb_pred_slot   (sb_pred_slot),
    .sb_mv0_x       (sb_mv0_x),
    .sb_mv0_y       (sb_mv0_y),
    .sb_mv1_x       (sb_mv1_x),
    .sb_mv1_y       (sb_mv1_y),
    .sb_dmvr_en     (sb_dmvr_en),
    .sb_bdof_en     (sb_bdof_en),
    .sb_hpel_idx    (sb_hpel_idx),
    .sb_tag         (sb_tag),
    .sb_w8          (sb_w8),
    .sb_h8          (sb_h8),
    .srch_search    (srch_search),
    .ref_done       (ref_done),
    .ref_dx         (ref_dx),
    .ref_dy         (ref_dy),
    .ref_bdof_en    (ref_bdof_en),
    .ref_early_exit (ref_early_exit),
    .ip_done        (ip_done0),
    .bdof_start     (bdof_start),
    .bdof_slot      (bdof_slot),
    .bdof_en        (bdof_en),
    .bdof_tag       (bdof_tag),
    .bdof_w8        (bdof_w8),
    .bdof_h8        (bdof_h8),
    .bdof_free      (bdof_free),
    .mv_push        (mv_push),
    .mv_push_data   (mv_push_data),
    .mv_full        (mv_full),
    .mv_pending     (mv_valid),
    .sb_done        (sb_done),
    .idle           (seq_idle),
    .busy           (seq_busy),
    .ev_subblock    (ev_subblock),
    .ev_early_exit  (ev_early_exit),
    .shape_error    (shape_error)
  );

  // window writers and banks
  wire [2:0]   bw_en0;
  wire [20:0]  bw_addr0;
  wire [191:0] bw_data0;
  wire [2:0]   bw_en1;
  wire [20:0]  bw_addr1;
  wire [191:0] bw_data1;
  wire [2:0]   br_en0;
  wire [20:0]  br_addr0;
  wire [191:0] br_data0;
  wire [2:0]   br_en1;
  wire [20:0]  br_addr1;
  wire [191:0] br_data1;

  win_write u_win_write0 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .s_valid      (win0_valid),
    .s_data       (win0_data),
    .s_ready      (win0_ready),
    .slot_free    (win_free0),
    .wr_done      (wr_done0),
    .wr_done_slot (wr_done_slot0),
    .wr_done_shape(wr_done_shape0),
    .frame_error  (frame_error0),
    .bw_en        (bw_en0),
    .bw_addr      (bw_addr0),
    .bw_data      (bw_data0)
  );

  win_write u_win_write1 (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .s_valid      (win1_valid),
    .s_data       (win1_data),
    .s_ready      (win1_ready),
    .slot_free    (win_free1),
    .wr_done      (wr_done1),
    .wr_done_slot (wr_done_slot1),
    .wr_done_shape(wr_done_shape1),
    .frame_error  (frame_error1),
    .bw_en        (bw_en1),
    .bw_addr      (bw_addr1),
    .bw_data      (bw_data1)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 3; bank = bank + 1) begin : g_win_bank
      win_bank u_bank0 (
        .clk         (core_clk),
        .test_enable (scan_en),
        .we          (bw_en0[bank]),
        .waddr       (bw_addr0[7*bank +: 7]),
        .wdata       (bw_data0[64*bank +: 64]),
        .re          (br_en0[bank]),
        .raddr       (br_addr0[7*bank +: 7]),
        .rdata       (br_data0[64*bank +: 64])
      );

      win_bank u_bank1 (
        .clk         (core_clk),
        .test_enable (scan_en),
        .we          (bw_en1[bank]),
        .waddr       (bw_addr1[7*bank +: 7]),
        .wdata       (bw_data1[64*bank +: 64]),
        .re          (br_en1[bank]),
        .raddr       (br_addr1[7*bank +: 7]),
        .rdata       (br_data1[64*bank +: 64])
      );
    end
  endgenerate

  // window read ports, shared by the search and the interpolation
  wire         srd_req0;
  wire         srd_slot0;
  wire [4:0]   srd_row0;
  wire [2:0]   srd_word0;
  wire         srd_req1;
  wire         srd_slot1;
  wire [4:0]   srd_row1;
  wire [2:0]   srd_word1;
  wire         ird_req0;
  wire         ird_slot0;
  wire [4:0]   ird_row0;
  wire [2:0]   ird_word0;
  wire [1:0]   ird_words0;
  wire         ird_req1;
  wire         ird_slot1;
  wire [4:0]   ird_row1;
  wire [2:0]   ird_word1;
  wire [1:0]   ird_words1;
  wire         rd_valid0;
  wire [179:0] rd_data0;
  wire         rd_valid1;
  wire [179:0] rd_data1;

  win_read u_win_read0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .narrow    (sb_w8),
    .srch_req  (srd_req0),
    .srch_slot (srd_slot0),
    .srch_row  (srd_row0),
    .srch_word (srd_word0),
    .ip_req    (ird_req0),
    .ip_slot   (ird_slot0),
    .ip_row    (ird_row0),
    .ip_word   (ird_word0),
    .ip_words  (ird_words0),
    .br_en     (br_en0),
    .br_addr   (br_addr0),
    .br_data   (br_data0),
    .rd_valid  (rd_valid0),
    .rd_data   (rd_data0)
  );

  win_read u_win_read1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .narrow    (sb_w8),
    .srch_req  (srd_req1),
    .srch_slot (srd_slot1),
    .srch_row  (srd_row1),
    .srch_word (srd_word1),
    .ip_req    (ird_req1),
    .ip_slot   (ird_slot1),
    .ip_row    (ird_row1),
    .ip_word   (ird_word1),
    .ip_words  (ird_words1),
    .br_en     (br_en1),
    .br_addr   (br_addr1),
    .br_data   (br_data1),
    .rd_valid  (rd_valid1),
    .rd_data   (rd_data1)
  );

  // Refinement search. An 8x8 CU skips the bilinear and SAD units and gets
  // a forced result from the refinement.
  wire         search_start = srch_start && srch_search;
  wire         bil_valid;
  wire         bil_last;
  wire [119:0] bil_data0;
  wire [119:0] bil_data1;
  wire         bil_valid1;
  wire         bil_last1;

  dmvr_bilinear #(.LIST(0)) u_bilinear0 (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .start    (search_start),
    .w8       (sb_w8),
    .h8       (sb_h8),
    .slot     (sb_win_slot),
    .frac_x   (sb_mv0_x[3:0]),
    .frac_y   (sb_mv0_y[3:0]),
    .rd_req   (srd_req0),
    .rd_slot  (srd_slot0),
    .rd_row   (srd_row0),
    .rd_word  (srd_word0),
    .rd_valid (rd_valid0),
    .rd_data  (rd_data0),
    .bil_valid(bil_valid),
    .bil_last (bil_last),
    .bil_data (bil_data0)
  );

  dmvr_bilinear #(.LIST(1)) u_bilinear1 (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .start    (search_start),
    .w8       (sb_w8),
    .h8       (sb_h8),
    .slot     (sb_win_slot),
    .frac_x   (sb_mv1_x[3:0]),
    .frac_y   (sb_mv1_y[3:0]),
    .rd_req   (srd_req1),
    .rd_slot  (srd_slot1),
    .rd_row   (srd_row1),
    .rd_word  (srd_word1),
    .rd_valid (rd_valid1),
    .rd_data  (rd_data1),
    .bil_valid(bil_valid1),
    .bil_last (bil_last1),
    .bil_data (bil_data1)
  );

  wire         sad_valid;
  wire [424:0] sad_list;

  dmvr_sad u_sad (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .start     (search_start),
    .w8        (sb_w8),
    .h8        (sb_h8),
    .bil_valid (bil_valid),
    .bil_last  (bil_last),
    .bil_data0 (bil_data0),
    .bil_data1 (bil_data1),
    .sad_last  (sad_last),
    .sad_valid (sad_valid),
    .sad_list  (sad_list)
  );

  dmvr_refine u_refine (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .start      (srch_start),
    .w8         (sb_w8),
    .h8         (sb_h8),
    .forced     (!srch_search),
    .dmvr_en    (sb_dmvr_en),
    .bdof_en    (sb_bdof_en),
    .sad_valid  (sad_valid),
    .sad_list   (sad_list),
    .done       (ref_done),
    .dx         (ref_dx),
    .dy         (ref_dy),
    .sb_bdof_en (ref_bdof_en),
    .early_exit (ref_early_exit)
  );

  // interpolation at the refined vectors
  wire         pw_en0;
  wire [6:0]   pw_addr0;
  wire [63:0]  pw_data0;
  wire         pw_en1;
  wire [6:0]   pw_addr1;
  wire [63:0]  pw_data1;
  wire         border_slot;
  wire [1023:0] border_data0;
  wire [1023:0] border_data1;

  interp_list #(.LIST(0), .LANES(LANES)) u_interp0 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .start       (ref_done),
    .mv_x        (sb_mv0_x),
    .mv_y        (sb_mv0_y),
    .off_x       (ref_dx),
    .off_y       (ref_dy),
    .w8          (sb_w8),
    .h8          (sb_h8),
    .hpel_idx    (sb_hpel_idx),
    .win_slot    (sb_win_slot),
    .pred_slot   (sb_pred_slot),
    .rd_req      (ird_req0),
    .rd_slot     (ird_slot0),
    .rd_row      (ird_row0),
    .rd_word     (ird_word0),
    .rd_words    (ird_words0),
    .rd_valid    (rd_valid0),
    .rd_data     (rd_data0),
    .pw_en       (pw_en0),
    .pw_addr     (pw_addr0),
    .pw_data     (pw_data0),
    .border_slot (border_slot),
    .border_data (border_data0),
    .done        (ip_done0)
  );

  interp_list #(.LIST(1), .LANES(LANES)) u_interp1 (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .start       (ref_done),
    .mv_x        (sb_mv1_x),
    .mv_y        (sb_mv1_y),
    .off_x       (ref_dx),
    .off_y       (ref_dy),
    .w8          (sb_w8),
    .h8          (sb_h8),
    .hpel_idx    (sb_hpel_idx),
    .win_slot    (sb_win_slot),
    .pred_slot   (sb_pred_slot),
    .rd_req      (ird_req1),
    .rd_slot     (ird_slot1),
    .rd_row      (ird_row1),
    .rd_word     (ird_word1),
    .rd_words    (ird_words1),
    .rd_valid    (rd_valid1),
    .rd_data     (rd_data1),
    .pw_en       (pw_en1),
    .pw_addr     (pw_addr1),
    .pw_data     (pw_data1),
    .border_slot (border_slot),
    .border_data (border_data1),
    .done        (ip_done1)
  );

  // prediction buffers
  wire        pr_en;
  wire [6:0]  pr_addr;
  wire [63:0] pr_data0;
  wire [63:0] pr_data1;

  pred_bank u_pred_bank0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .we          (pw_en0),
    .waddr       (pw_addr0),
    .wdata       (pw_data0),
    .re          (pr_en),
    .raddr       (pr_addr),
    .rdata       (pr_data0)
  );

  pred_bank u_pred_bank1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .we          (pw_en1),
    .waddr       (pw_addr1),
    .wdata       (pw_data1),
    .re          (pr_en),
    .raddr       (pr_addr),
    .rdata       (pr_data1)
  );

  // BDOF, average and output
  wire         bo_valid;
  wire         bo_ready;
  wire [71:0]  bo_sum;
  wire [3:0]   bo_column;
  wire [2:0]   bo_step;
  wire [13:0]  bo_tag;
  wire         bo_last;
  wire         bo_final;

  bdof u_bdof (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .start        (bdof_start),
    .slot         (bdof_slot),
    .w8           (bdof_w8),
    .h8           (bdof_h8),
    .bdof_en      (bdof_en),
    .tag          (bdof_tag),
    .pr_en        (pr_en),
    .pr_addr      (pr_addr),
    .pr_data0     (pr_data0),
    .pr_data1     (pr_data1),
    .border_slot  (border_slot),
    .border_data0 (border_data0),
    .border_data1 (border_data1),
    .free         (bdof_free),
    .o_valid      (bo_valid),
    .o_ready      (bo_ready),
    .o_sum        (bo_sum),
    .o_column     (bo_column),
    .o_step       (bo_step),
    .o_tag        (bo_tag),
    .o_last       (bo_last),
    .o_final      (bo_final)
  );

  bipred_out u_out (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .i_valid      (bo_valid),
    .i_ready      (bo_ready),
    .i_sum        (bo_sum),
    .i_column     (bo_column),
    .i_step       (bo_step),
    .i_tag        (bo_tag),
    .i_last       (bo_last),
    .i_final      (bo_final),
    .pred_valid   (pred_valid),
    .pred_data    (pred_data),
    .pred_ready   (pred_ready),
    .mv_push      (mv_push),
    .mv_push_data (mv_push_data),
    .mv_full      (mv_full),
    .mv_valid     (mv_valid),
    .mv_data      (mv_data),
    .mv_ready     (mv_ready),
    .sb_done      (sb_done),
    .stall        (ev_stall)
  );

  // refinement latency, last SAD sample to first interpolation read
  reg       lat_run;
  reg [4:0] lat_count;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      lat_run <= 1'b0;
      lat_count <= 5'd0;
    end else if (sad_last) begin
      lat_run <= 1'b1;
      lat_count <= 5'd0;
    end else if (lat_run && ird_req0) begin
      lat_run <= 1'b0;
    end else if (lat_run) begin
      lat_count <= lat_count + 5'd1;
    end
  end

  // Search schedule: sad_last 102 cycles after srch_start for 16x16 and 54
  // for 16x8 and 8x16. An 8x8 CU has no search and its forced result gives
  // ref_done 5 cycles after srch_start.
  reg       search_run;
  reg       forced_run;
  reg [6:0] search_count;

  always @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      search_run <= 1'b0;
      forced_run <= 1'b0;
      search_count <= 7'd0;
    end else if (srch_start) begin
      search_run <= srch_search;
      forced_run <= !srch_search;
      search_count <= 7'd1;
    end else begin
      if (sad_last) begin
        search_run <= 1'b0;
      end
      if (ref_done) begin
        forced_run <= 1'b0;
      end
      if (search_count != 7'd127) begin
        search_count <= search_count + 7'd1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n && sad_last) begin
      assert (search_run) else $error("search ended without a start");
      assert (search_count == ((sb_w8 || sb_h8) ? 7'd54 : 7'd102)) else $error("search schedule length wrong for the subblock shape");
    end
    if (core_rst_sync_n && ref_done) begin
      assert (!search_run) else $error("refinement done before the search ended");
    end
    if (core_rst_sync_n && ref_done && forced_run) begin
      assert (search_count == 7'd5) else $error("forced refinement result not 5 cycles after its start");
    end
  end

  // Window reads stay inside the subblock's window: the search on rows 3 to
  // sbH+6 and the left two words (one when 8 wide), the interpolation on
  // rows 2 to sbH+8 and up to the word of column sbW+8.
  wire [4:0] search_last_row = sb_h8 ? 5'd14 : 5'd22;
  wire [4:0] interp_last_row = sb_h8 ? 5'd16 : 5'd24;
  wire [2:0] search_last_word = sb_w8 ? 3'd0 : 3'd1;
  wire [2:0] interp_last_word = sb_w8 ? 3'd2 : 3'd4;

  always @(posedge core_clk) begin
    if (core_rst_sync_n && srd_req0) begin
      assert (srd_row0 >= 5'd3 && srd_row0 <= search_last_row && srd_word0 <= search_last_word) else $error("list 0 search read outside the window");
    end
    if (core_rst_sync_n && srd_req1) begin
      assert (srd_row1 >= 5'd3 && srd_row1 <= search_last_row && srd_word1 <= search_last_word) else $error("list 1 search read outside the window");
    end
    if (core_rst_sync_n && ird_req0) begin
      assert (ird_row0 >= 5'd2 && ird_row0 <= interp_last_row && ird_word0 <= interp_last_word) else $error("list 0 interpolation read outside the window");
    end
    if (core_rst_sync_n && ird_req1) begin
      assert (ird_row1 >= 5'd2 && ird_row1 <= interp_last_row && ird_word1 <= interp_last_word) else $error("list 1 interpolation read outside the window");
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n && lat_run && !ird_req0) begin
      assert (lat_count < 5'd11) else $error("refinement latency over 12 cycles");
    end
    if (core_rst_sync_n) begin
      assert (ip_done0 == ip_done1) else $error("interpolation lists out of step");
      assert (bil_valid == bil_valid1) else $error("bilinear lists out of step");
      assert (bil_last == bil_last1) else $error("bilinear rows out of step");
    end
  end

endmodule

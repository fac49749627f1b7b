// Self-checking top-level testbench of weaver_dmvr
`timescale 1ns/1ps

module weaver_dmvr_tb;

  localparam int WINDOW_WORDS = 135;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_SUBBLOCKS = 4096;
  localparam int MAX_WORDS = MAX_SUBBLOCKS * WINDOW_WORDS + 4096;
  localparam int MAX_BEATS = MAX_SUBBLOCKS * 64;
  localparam int MAX_SKIPS = 1024;
  localparam int SUBBLOCK_BUDGET = 512;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_SUBBLOCKS = 16'h000C;
  localparam logic [15:0] REG_BUSY = 16'h0010;
  localparam logic [15:0] REG_STALL = 16'h0014;
  localparam logic [15:0] REG_EARLY = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h574D_0001;

  // Acknowledge bounds in cfg_clk cycles, counted from the edge that first
  // samples the request. The port promises 10.
  localparam int ACK_LIMIT = 11;
  localparam int ACK_LIMIT_AFTER_RESET = 14;

  // The core ports are low from the fourth core_clk edge of a core reset,
  // which the monitor sees at its fifth sample, and ready rises within 8
  // cycles after. cfg_ack is low from the third cfg_clk edge of a
  // configuration reset, which the monitor sees 0.2 ns after that edge.
  localparam int RESET_OUTPUT_SAMPLES = 5;
  localparam int READY_RISE_SAMPLES = 9;
  localparam int CFG_RESET_ACK_SAMPLES = 3;

  // clocks and resets
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The configuration clock runs at 5.004 ns from a 1.37 ns offset, so its
  // phase against core_clk drifts by 4 ps a cycle and every crossing meets
  // all phases. Its edges, and the bench's events 0.2, 0.5 and 1.1 ns after
  // them, never land on a core_clk edge.
  real cfg_offset = 1.37;

  initial begin
    if (!$value$plusargs("cfg_offset_ns=%f", cfg_offset)) cfg_offset = 1.37;
    cfg_clk = 1'b0;
    #(cfg_offset);
    forever #2.502 cfg_clk = ~cfg_clk;
  end

  // design under test
  logic         cmd_valid = 1'b0;
  logic [95:0]  cmd_data = '0;
  wire          cmd_ready;
  logic         win_valid [0:1];
  logic [63:0]  win_data [0:1];
  wire          win0_ready;
  wire          win1_ready;
  wire          pred_valid;
  wire  [63:0]  pred_data;
  logic         pred_ready = 1'b0;
  wire          mv_valid;
  wire  [31:0]  mv_data;
  logic         mv_ready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [7:0]   scan_out;

  weaver_dmvr dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .win0_valid (win_valid[0]),
    .win0_data  (win_data[0]),
    .win0_ready (win0_ready),
    .win1_valid (win_valid[1]),
    .win1_data  (win_data[1]),
    .win1_ready (win1_ready),
    .pred_valid (pred_valid),
    .pred_data  (pred_data),
    .pred_ready (pred_ready),
    .mv_valid   (mv_valid),
    .mv_data    (mv_data),
    .mv_ready   (mv_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  wire win_ready [0:1];
  assign win_ready[0] = win0_ready;
  assign win_ready[1] = win1_ready;

  // result reporting
  int error_count = 0;
  int max_errors = 10;
  bit finished = 1'b0;

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic finish_bench();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endtask

  task automatic fail(input string message);
    if (!finished) begin
      error_count++;
      $display("BENCH FAIL at %s: %s", now_ns(), message);
      if (error_count >= max_errors) finish_bench();
    end
  endtask

  task automatic fatal(input string message);
    fail(message);
    error_count = (error_count == 0) ? 1 : error_count;
    finish_bench();
  endtask

  // random numbers
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // A stall level is out of 8: 0 never stalls, 8 always does.
  function automatic bit stall_draw(input logic [31:0] random, input int level);
    return int'(random[18:16]) < level;
  endfunction

  // case data
  string       case_name;
  logic [31:0] case_count [0:5];
  logic [95:0] cmd_mem [0:MAX_COMMANDS-1];
  logic [63:0] win0_mem [0:MAX_WORDS-1];
  logic [63:0] win1_mem [0:MAX_WORDS-1];
  logic [63:0] pred_file [0:MAX_BEATS-1];
  logic [31:0] mv_file [0:MAX_SUBBLOCKS-1];
  logic [15:0] skip_file [0:MAX_SKIPS-1];

  int command_count = 0;
  int word_count [0:1];
  int beat_count = 0;
  int mv_count = 0;
  int skip_count = 0;
  int subblock_count = 0;
  bit framed = 1'b0;

  int          first_subblock [0:MAX_COMMANDS];
  logic [13:0] sb_tag [0:MAX_SUBBLOCKS-1];
  int          sb_command [0:MAX_SUBBLOCKS-1];
  bit          sb_skip [0:MAX_SUBBLOCKS-1];
  logic [63:0] expected_beat [0:MAX_BEATS-1];
  logic [63:0] expected_filled [0:MAX_SUBBLOCKS-1];
  logic [31:0] expected_mv [0:MAX_SUBBLOCKS-1];
  bit          expected_mv_filled [0:MAX_SUBBLOCKS-1];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic need_file(input string path);
    if (!file_exists(path)) fatal($sformatf("case file %s cannot be opened", path));
  endtask

  task automatic load_case(input string name);
    string folder;
    int subblock;
    int columns;
    int rows;
    int cursor;
    int slot;
    logic [13:0] tag;
    string framing;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    need_file({folder, "count.hex"});
    if (finished) return;
    for (int i = 0; i < 6; i++) case_count[i] = '1;
    $readmemh({folder, "count.hex"}, case_count, 0, 5);
    if (case_count[5] === '1) fatal("count.hex holds fewer than six lines");
    if (finished) return;

    command_count = int'(case_count[0]);
    word_count[0] = int'(case_count[1]);
    word_count[1] = int'(case_count[2]);
    beat_count = int'(case_count[3]);
    mv_count = int'(case_count[4]);
    skip_count = int'(case_count[5]);
    if (command_count < 1 || command_count > MAX_COMMANDS) fatal($sformatf("%0d commands, bench holds 1 to %0d", command_count, MAX_COMMANDS));
    if (word_count[0] < 1 || word_count[0] > MAX_WORDS || word_count[1] < 1 || word_count[1] > MAX_WORDS) fatal("window word count out of range");
    if (beat_count < 1 || beat_count > MAX_BEATS) fatal("pred beat count out of range");
    if (mv_count < 1 || mv_count > MAX_SUBBLOCKS) fatal("mv beat count out of range");
    if (skip_count < 0 || skip_count > MAX_SKIPS) fatal("skip count out of range");
    if (finished) return;

    // The all-ones value is never legal in these files, so it marks a short file.
    need_file({folder, "cmd.hex"});
    if (finished) return;
    cmd_mem[command_count - 1] = '1;
    $readmemh({folder, "cmd.hex"}, cmd_mem, 0, command_count - 1);
    if (cmd_mem[command_count - 1] === '1) fatal("cmd.hex is shorter than count.hex says");
    if (finished) return;

    need_file({folder, "win0.hex"});
    if (finished) return;
    win0_mem[word_count[0] - 1] = '1;
    $readmemh({folder, "win0.hex"}, win0_mem, 0, word_count[0] - 1);
    if (win0_mem[word_count[0] - 1] === '1) fatal("win0.hex is shorter than count.hex says");
    if (finished) return;

    need_file({folder, "win1.hex"});
    if (finished) return;
    win1_mem[word_count[1] - 1] = '1;
    $readmemh({folder, "win1.hex"}, win1_mem, 0, word_count[1] - 1);
    if (win1_mem[word_count[1] - 1] === '1) fatal("win1.hex is shorter than count.hex says");
    if (finished) return;

    need_file({folder, "pred.hex"});
    if (finished) return;
    pred_file[beat_count - 1] = '1;
    $readmemh({folder, "pred.hex"}, pred_file, 0, beat_count - 1);
    if (pred_file[beat_count - 1] === '1) fatal("pred.hex is shorter than count.hex says");
    if (finished) return;

    need_file({folder, "mv.hex"});
    if (finished) return;
    mv_file[mv_count - 1] = '1;
    $readmemh({folder, "mv.hex"}, mv_file, 0, mv_count - 1);
    if (mv_file[mv_count - 1] === '1) fatal("mv.hex is shorter than count.hex says");
    if (finished) return;

    need_file({folder, "skip.hex"});
    if (finished) return;
    if (skip_count > 0) begin
      skip_file[skip_count - 1] = '1;
      $readmemh({folder, "skip.hex"}, skip_file, 0, skip_count - 1);
      if (skip_file[skip_count - 1] === '1) fatal("skip.hex is shorter than count.hex says");
      if (finished) return;
    end

    // subblocks of every command
    subblock = 0;
    for (int c = 0; c < command_count; c++) begin
      if (cmd_mem[c][95:87] !== 9'd0) begin
        fatal($sformatf("command %0d has non-zero bits 95:87", c));
        return;
      end
      columns = 1 << cmd_mem[c][73:72];
      rows = 1 << cmd_mem[c][75:74];
      first_subblock[c] = subblock;
      if (subblock + columns * rows > MAX_SUBBLOCKS) begin
        fatal("case holds more subblocks than the bench");
        return;
      end
      for (int i = 0; i < columns * rows; i++) begin
        sb_tag[subblock] = {i[5:0], cmd_mem[c][86:79]};
        sb_command[subblock] = c;
        sb_skip[subblock] = 1'b0;
        expected_filled[subblock] = '0;
        expected_mv_filled[subblock] = 1'b0;
        subblock++;
      end
    end
    first_subblock[command_count] = subblock;
    subblock_count = subblock;

    for (int s = 0; s < skip_count; s++) begin
      for (int j = 0; j < subblock_count; j++) begin
        if (sb_tag[j] == skip_file[s][13:0]) sb_skip[j] = 1'b1;
      end
    end

    // expected pred beats, placed by tag in subblock order
    cursor = 0;
    for (int p = 0; p < beat_count; p++) begin
      tag = pred_file[p][53:40];
      slot = int'({pred_file[p][57:54], pred_file[p][59:58]});
      while (cursor < subblock_count && (sb_tag[cursor] != tag || expected_filled[cursor][slot])) cursor++;
      if (cursor >= subblock_count) begin
        fatal($sformatf("pred.hex line %0d (tag %h) matches no subblock of the commands", p, tag));
        return;
      end
      expected_beat[cursor * 64 + slot] = pred_file[p];
      expected_filled[cursor][slot] = 1'b1;
    end

    cursor = 0;
    for (int m = 0; m < mv_count; m++) begin
      while (cursor < subblock_count && sb_tag[cursor] != mv_file[m][13:0]) cursor++;
      if (cursor >= subblock_count) begin
        fatal($sformatf("mv.hex line %0d (tag %h) matches no subblock of the commands", m, mv_file[m][13:0]));
        return;
      end
      expected_mv[cursor] = mv_file[m];
      expected_mv_filled[cursor] = 1'b1;
      cursor++;
    end

    for (int j = 0; j < subblock_count; j++) begin
      if (!sb_skip[j] && (expected_filled[j] != '1 || !expected_mv_filled[j])) begin
        fatal($sformatf("case has no complete expectation for subblock %0d (tag %h) and does not skip it", j, sb_tag[j]));
      end
    end

    // A framed case can be cut at any command boundary.
    framed = (word_count[0] == subblock_count * WINDOW_WORDS) && (word_count[1] == subblock_count * WINDOW_WORDS);
    for (int w = 0; framed && w < word_count[0]; w++) begin
      if (win0_mem[w][63] != (w % WINDOW_WORDS == 0) || win1_mem[w][63] != (w % WINDOW_WORDS == 0)) framed = 1'b0;
    end

    framing = framed ? "framed" : "not framed";
    $display("case %s: %0d commands, %0d subblocks, %0d and %0d window words, %0d skipped tags, %s",
             name, command_count, subblock_count, word_count[0], word_count[1], skip_count, framing);
  endtask

  // bench state shared by the drivers, monitors and the test sequence
  longint cycle = 0;
  bit     streams_on = 1'b0;
  bit     sink_on = 1'b0;
  bit     stalls_on = 1'b0;
  bit     checks_on = 1'b0;
  bit     cfg_checks_on = 1'b0;
  bit     command_block_check = 1'b0;
  logic [31:0] seed = 32'd1;

  int cmd_next = 0;
  int cmd_stop = 0;
  int win_next [0:1];
  int win_stop [0:1];
  bit inject_pending [0:1];
  logic [63:0] inject_word [0:1];
  int words_taken [0:1];

  int expect_lo = 0;
  int expect_hi = 0;
  int pred_oldest = 0;
  int mv_next = 0;
  int cmd_accepted = 0;
  int cmd_finished = 0;

  logic [63:0] beat_seen [0:MAX_SUBBLOCKS-1];
  int          beats_seen [0:MAX_SUBBLOCKS-1];
  longint      done_cycle [0:MAX_SUBBLOCKS-1];
  longint      last_progress = 0;

  // bench copies of the counters, cleared with the block's
  longint model_subblocks = 0;
  longint model_stalls = 0;
  longint model_busy = 0;
  longint model_busy_intervals = 0;
  longint model_early_bound = 0;
  bit     model_busy_last = 1'b0;

  task automatic clear_counter_models();
    model_subblocks = 0;
    model_stalls = 0;
    model_busy = 0;
    model_busy_intervals = 0;
    model_early_bound = 0;
    model_busy_last = 1'b0;
  endtask

  task automatic start_segment(input int c_lo, input int c_hi, input int w0_lo, input int w0_hi, input int w1_lo, input int w1_hi);
    expect_lo = first_subblock[c_lo];
    expect_hi = first_subblock[c_hi];
    for (int j = expect_lo; j < expect_hi; j++) begin
      beat_seen[j] = '0;
      beats_seen[j] = 0;
      done_cycle[j] = 0;
    end
    pred_oldest = expect_lo;
    mv_next = expect_lo;
    cmd_next = c_lo;
    cmd_stop = c_hi;
    cmd_accepted = c_lo;
    cmd_finished = c_lo;
    win_next[0] = w0_lo;
    win_stop[0] = w0_hi;
    win_next[1] = w1_lo;
    win_stop[1] = w1_hi;
    last_progress = cycle;
  endtask

  task automatic start_framed_segment(input int c_lo, input int c_hi);
    if (!framed) fatal($sformatf("case %s is not framed, so it cannot be cut at a command", case_name));
    start_segment(c_lo, c_hi,
                  first_subblock[c_lo] * WINDOW_WORDS, first_subblock[c_hi] * WINDOW_WORDS,
                  first_subblock[c_lo] * WINDOW_WORDS, first_subblock[c_hi] * WINDOW_WORDS);
  endtask

  function automatic bit segment_done();
    return pred_oldest >= expect_hi && mv_next >= expect_hi;
  endfunction

  // stall levels, redrawn every 512 cycles
  logic [31:0] rng_phase = 32'h1234_5678;
  int cmd_level = 0;
  int win_level [0:1];
  int pred_level = 0;
  int mv_level = 0;
  bit mv_waits_for_pred = 1'b0;
  bit pred_waits_for_mv = 1'b0;

  always @(posedge core_clk) begin
    if (cycle % 512 == 0) begin
      rng_phase = xorshift(rng_phase);
      if (stalls_on) begin
        cmd_level = int'(rng_phase[2:0]) % 7;
        win_level[0] = int'(rng_phase[5:3]) % 6;
        win_level[1] = int'(rng_phase[8:6]) % 6;
        pred_level = int'(rng_phase[11:9]) % 7;
        mv_level = int'(rng_phase[14:12]) % 7;
        mv_waits_for_pred = rng_phase[17:15] == 3'd0;
        pred_waits_for_mv = rng_phase[17:15] == 3'd1;
      end else begin
        cmd_level = 0;
        win_level[0] = 0;
        win_level[1] = 0;
        pred_level = 0;
        mv_level = 0;
        mv_waits_for_pred = 1'b0;
        pred_waits_for_mv = 1'b0;
      end
    end
  end

  // command stream
  logic [31:0] rng_cmd = 32'h0bad_cafe;

  always @(posedge core_clk) begin
    rng_cmd = xorshift(rng_cmd);
    if (core_rst_n !== 1'b1 || !streams_on) begin
      cmd_valid <= 1'b0;
      cmd_data <= {rng_cmd, ~rng_cmd, rng_cmd};
    end else begin
      if (cmd_valid && cmd_ready === 1'b1) begin
        cmd_accepted++;
        if (command_block_check) fail($sformatf("command %0d accepted while CONTROL enable is 0", cmd_accepted - 1));
      end
      if (!cmd_valid || cmd_ready === 1'b1) begin
        if (cmd_next < cmd_stop && !stall_draw(rng_cmd, cmd_level)) begin
          cmd_valid <= 1'b1;
          cmd_data <= cmd_mem[cmd_next];
          cmd_next++;
        end else begin
          cmd_valid <= 1'b0;
          cmd_data <= {rng_cmd, ~rng_cmd, rng_cmd};
        end
      end
    end
  end

  // window streams
  logic [31:0] rng_win [0:1];

  initial begin
    for (int l = 0; l < 2; l++) begin
      win_valid[l] = 1'b0;
      win_data[l] = '0;
      win_next[l] = 0;
      win_stop[l] = 0;
      inject_pending[l] = 1'b0;
      inject_word[l] = '0;
      words_taken[l] = 0;
      win_level[l] = 0;
    end
    rng_win[0] = 32'h5eed_0001;
    rng_win[1] = 32'h5eed_0002;
  end

  for (genvar l = 0; l < 2; l++) begin : g_window
    always @(posedge core_clk) begin
      rng_win[l] = xorshift(rng_win[l]);
      if (core_rst_n !== 1'b1 || !streams_on) begin
        win_valid[l] <= 1'b0;
        win_data[l] <= {1'b0, rng_win[l][30:0], rng_win[l]};
      end else begin
        if (win_valid[l] && win_ready[l] === 1'b1) words_taken[l]++;
        if (!win_valid[l] || win_ready[l] === 1'b1) begin
          if (inject_pending[l]) begin
            win_valid[l] <= 1'b1;
            win_data[l] <= inject_word[l];
            inject_pending[l] = 1'b0;
          end else if (win_next[l] < win_stop[l] && !stall_draw(rng_win[l], win_level[l])) begin
            win_valid[l] <= 1'b1;
            win_data[l] <= (l == 0) ? win0_mem[win_next[l]] : win1_mem[win_next[l]];
            win_next[l]++;
          end else begin
            win_valid[l] <= 1'b0;
            win_data[l] <= {1'b0, rng_win[l][30:0], rng_win[l]};
          end
        end
      end
    end
  end

  // south sinks
  logic [31:0] rng_pred = 32'h00c0_ffee;
  logic [31:0] rng_mv = 32'h0f00_d00d;
  int pred_hold = 0;
  int mv_hold = 0;
  bit mv_sink_hold = 1'b0;
  bit pred_sink_hold = 1'b0;

  always @(posedge core_clk) begin
    rng_pred = xorshift(rng_pred);
    rng_mv = xorshift(rng_mv);
    if (core_rst_n !== 1'b1 || !sink_on) begin
      pred_ready <= 1'b0;
      mv_ready <= 1'b0;
    end else if (!stalls_on) begin
      pred_ready <= 1'b1;
      mv_ready <= 1'b1;
    end else begin
      if (pred_hold > 0) pred_hold--;
      else if (rng_pred[31:21] == 11'd0) pred_hold = 40 + int'(rng_pred[7:0]);
      if (mv_hold > 0) mv_hold--;
      else if (rng_mv[31:22] == 10'd0) mv_hold = 100 + int'(rng_mv[8:0]);

      // One sink at a time may wait for the other link to finish a subblock.
      pred_ready <= !pred_sink_hold && pred_hold == 0 && !stall_draw(rng_pred, pred_level) && !(pred_waits_for_mv && mv_next <= pred_oldest && mv_next < expect_hi);
      mv_ready <= !mv_sink_hold && mv_hold == 0 && !stall_draw(rng_mv, mv_level) && !(mv_waits_for_pred && pred_oldest <= mv_next && pred_oldest < expect_hi);
    end
  end

  // pred and mv checks
  task automatic take_pred(input logic [63:0] beat);
    int j;
    int slot;
    j = pred_oldest;
    slot = int'({beat[57:54], beat[59:58]});
    if (j >= expect_hi) begin
      fail($sformatf("pred beat %h arrived with no subblock outstanding", beat));
    end else if (beat[53:40] != sb_tag[j]) begin
      fail($sformatf("pred beat %h has tag CU %h subblock %0d, expected CU %h subblock %0d (case subblock %0d, %0d of 64 beats in)",
                     beat, beat[47:40], beat[53:48], sb_tag[j][7:0], sb_tag[j][13:8], j, beats_seen[j]));
    end else if (beat[63:60] != 4'd0) begin
      fail($sformatf("pred beat %h has non-zero bits 63:60", beat));
    end else if (beat_seen[j][slot]) begin
      fail($sformatf("pred beat for CU %h subblock %0d row %0d quad %0d arrived twice (case subblock %0d)",
                     beat[47:40], beat[53:48], beat[57:54], beat[59:58], j));
    end else begin
      beat_seen[j][slot] = 1'b1;
      beats_seen[j]++;
      if (!sb_skip[j] && beat[39:0] !== expected_beat[j * 64 + slot][39:0]) begin
        fail($sformatf("pred mismatch CU %h subblock %0d row %0d quad %0d (case subblock %0d, beat %0d of the subblock): got %h expected %h",
                       beat[47:40], beat[53:48], beat[57:54], beat[59:58], j, beats_seen[j] - 1,
                       beat[39:0], expected_beat[j * 64 + slot][39:0]));
      end
      if (beats_seen[j] == 64) begin
        done_cycle[j] = cycle;
        model_subblocks++;
        pred_oldest++;
      end
      last_progress = cycle;
    end
  endtask

  task automatic take_mv(input logic [31:0] beat);
    int j;
    j = mv_next;
    if (j >= expect_hi) begin
      fail($sformatf("mv beat %h arrived with no subblock outstanding", beat));
    end else if (beat[13:0] != sb_tag[j]) begin
      fail($sformatf("mv beat %h has tag CU %h subblock %0d, expected CU %h subblock %0d (case subblock %0d)",
                     beat, beat[7:0], beat[13:8], sb_tag[j][7:0], sb_tag[j][13:8], j));
      mv_next++;
    end else begin
      if (!sb_skip[j] && beat !== expected_mv[j]) begin
        fail($sformatf("mv mismatch CU %h subblock %0d (case subblock %0d): got %h (refined %0d dx %0d dy %0d) expected %h (refined %0d dx %0d dy %0d)",
                       beat[7:0], beat[13:8], j, beat, beat[14], $signed(beat[21:15]), $signed(beat[28:22]),
                       expected_mv[j], expected_mv[j][14], $signed(expected_mv[j][21:15]), $signed(expected_mv[j][28:22])));
      end
      if (sb_skip[j] || (expected_mv[j][14] && expected_mv[j][28:15] == 14'd0)) model_early_bound++;
      mv_next++;
      last_progress = cycle;
    end
  endtask

  // core-domain monitor
  int          reset_samples = 0;
  int          since_reset = 1000;
  bit          ready_seen [0:2];
  bit          pred_pending = 1'b0;
  logic [63:0] pred_pending_data = '0;
  bit          mv_pending = 1'b0;
  logic [31:0] mv_pending_data = '0;
  longint      progress_limit = 40000;
  longint      cycle_limit = 3000000;

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > cycle_limit) fatal($sformatf("watchdog: %0d core cycles", cycle));

    if (core_rst_n !== 1'b1) begin
      reset_samples++;
      since_reset = 0;
      ready_seen[0] = 1'b0;
      ready_seen[1] = 1'b0;
      ready_seen[2] = 1'b0;
      if (reset_samples >= RESET_OUTPUT_SAMPLES) begin
        if (cmd_ready !== 1'b0 || win0_ready !== 1'b0 || win1_ready !== 1'b0) begin
          fail($sformatf("ready high in core reset (cmd %b win0 %b win1 %b, reset sample %0d)", cmd_ready, win0_ready, win1_ready, reset_samples));
        end
        if (pred_valid !== 1'b0 || mv_valid !== 1'b0) begin
          fail($sformatf("valid high in core reset (pred %b mv %b, reset sample %0d)", pred_valid, mv_valid, reset_samples));
        end
      end
      pred_pending = 1'b0;
      mv_pending = 1'b0;
      clear_counter_models();
      last_progress = cycle;
    end else begin
      reset_samples = 0;
      if (since_reset < 1000) since_reset++;

      if (checks_on) begin
        if ($isunknown({pred_valid, mv_valid, cmd_ready, win0_ready, win1_ready})) begin
          fail($sformatf("unknown control output: pred_valid %b mv_valid %b cmd_ready %b win0_ready %b win1_ready %b",
                         pred_valid, mv_valid, cmd_ready, win0_ready, win1_ready));
        end

        // ready must come back after a reset
        if (cmd_ready === 1'b1) ready_seen[0] = 1'b1;
        if (win0_ready === 1'b1) ready_seen[1] = 1'b1;
        if (win1_ready === 1'b1) ready_seen[2] = 1'b1;
        if (since_reset == READY_RISE_SAMPLES && !(ready_seen[0] && ready_seen[1] && ready_seen[2])) begin
          fail($sformatf("ready not back %0d cycles after core reset (cmd %b win0 %b win1 %b)",
                         READY_RISE_SAMPLES - 1, ready_seen[0], ready_seen[1], ready_seen[2]));
        end

        // outputs hold until taken
        if (pred_pending && (pred_valid !== 1'b1 || pred_data !== pred_pending_data)) begin
          fail($sformatf("pred beat changed before it was taken: held %h, now valid %b data %h", pred_pending_data, pred_valid, pred_data));
        end
        if (mv_pending && (mv_valid !== 1'b1 || mv_data !== mv_pending_data)) begin
          fail($sformatf("mv beat changed before it was taken: held %h, now valid %b data %h", mv_pending_data, mv_valid, mv_data));
        end

        if (pred_valid === 1'b1 && pred_oldest >= expect_hi) begin
          fail($sformatf("pred_valid with no subblock outstanding (data %h)", pred_data));
        end else if (pred_valid === 1'b1 && pred_ready) begin
          take_pred(pred_data);
        end
        if (mv_valid === 1'b1 && mv_next >= expect_hi) begin
          fail($sformatf("mv_valid with no subblock outstanding (data %h)", mv_data));
        end else if (mv_valid === 1'b1 && mv_ready) begin
          take_mv(mv_data);
        end

        // bench copies of STALL_CYCLES and BUSY_CYCLES
        if ((pred_valid === 1'b1 && !pred_ready) || (mv_valid === 1'b1 && !mv_ready)) model_stalls++;
        while (cmd_finished < cmd_accepted && pred_oldest >= first_subblock[cmd_finished + 1] && mv_next >= first_subblock[cmd_finished + 1]) begin
          cmd_finished++;
        end
        if (cmd_accepted > cmd_finished) begin
          model_busy++;
          if (!model_busy_last) model_busy_intervals++;
        end
        model_busy_last = cmd_accepted > cmd_finished;

        if (!segment_done() && streams_on && cycle - last_progress > progress_limit) begin
          fatal($sformatf("no pred or mv beat for %0d cycles; subblock %0d has %0d of 64 pred beats, mv beat %0d of %0d outstanding",
                          progress_limit, pred_oldest, pred_oldest < expect_hi ? beats_seen[pred_oldest] : 64, mv_next, expect_hi));
        end
      end

      pred_pending = pred_valid === 1'b1 && !pred_ready;
      pred_pending_data = pred_data;
      mv_pending = mv_valid === 1'b1 && !mv_ready;
      mv_pending_data = mv_data;
    end
  end

  // register port monitor
  bit     ack_last = 1'b0;
  int     cfg_reset_samples = 0;
  longint ack_rises = 0;
  longint request_rises = 0;
  longint acked_request = -1;

  always @(posedge cfg_req) request_rises++;

  // The monitor samples 0.2 ns after the edge and the requester drives at
  // 0.5 ns, so the two never race and the monitor sees the request of the
  // cycle that produced the acknowledge.
  always @(posedge cfg_clk) begin
    #0.2;
    if (cfg_rst_n !== 1'b1) begin
      cfg_reset_samples++;
      if (cfg_checks_on && cfg_reset_samples >= CFG_RESET_ACK_SAMPLES && cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack %b in configuration reset (sample %0d)", cfg_ack, cfg_reset_samples));
      end
    end else begin
      cfg_reset_samples = 0;
      if (cfg_checks_on) begin
        if ($isunknown(cfg_ack)) begin
          fail("cfg_ack unknown");
        end else begin
          if (cfg_ack && !ack_last) ack_rises++;
          if (!cfg_ack && ack_last && cfg_req) fail($sformatf("cfg_ack fell while the request was high (address %h)", cfg_addr));
        end
      end
    end

    // These two also hold inside a configuration reset, where the stale
    // acknowledge of a dropped access would show first.
    if (cfg_checks_on && cfg_ack === 1'b1 && !ack_last) begin
      assert (cfg_req === 1'b1) else fail($sformatf("cfg_ack rose with no request (address %h)", cfg_addr));
      assert (acked_request != request_rises) else fail($sformatf("cfg_ack rose twice for one request (address %h)", cfg_addr));
      acked_request = request_rises;
    end
    ack_last = cfg_ack === 1'b1;
  end

  // register access
  logic [31:0] rng_cfg = 32'h0cf6_0001;
  int          ack_wait_last = 0;
  int          ack_wait_max = 0;

  task automatic cfg_edge();
    @(posedge cfg_clk);
    #0.5;
  endtask

  function automatic bit both_out_of_reset();
    return core_rst_n === 1'b1 && cfg_rst_n === 1'b1;
  endfunction

  // A core reset during the access allows a few more cycles, because the
  // request is served only after the core's synchronized reset ends.
  task automatic wait_ack(input logic level, input string what);
    int waited;
    bit reset_seen;
    waited = 0;
    reset_seen = 1'b0;
    forever begin
      cfg_edge();
      if (cfg_ack === level) break;
      if (!both_out_of_reset()) begin
        reset_seen = 1'b1;
        waited = 0;
      end else begin
        waited++;
      end
      if (waited >= (reset_seen ? ACK_LIMIT_AFTER_RESET : ACK_LIMIT)) begin
        fatal($sformatf("cfg_ack did not %s within %0d cfg_clk cycles of %s", level ? "rise" : "fall", waited, what));
      end
    end
    if (level) ack_wait_last = waited + 1;
    if (level && !reset_seen && waited + 1 > ack_wait_max) ack_wait_max = waited + 1;
  endtask

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    cfg_edge();
    cfg_handshake(write, address, wdata, rdata);
  endtask

  // one access from now, without waiting for the next edge
  task automatic cfg_handshake(input bit write, input logic [15:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    if (cfg_ack !== 1'b0) fatal($sformatf("cfg_ack %b before a new request", cfg_ack));
    cfg_addr = address;
    cfg_we = write;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    wait_ack(1'b1, $sformatf("the request to %h", address));
    rdata = cfg_rdata;

    // A slow requester keeps the request up for a few more cycles.
    rng_cfg = xorshift(rng_cfg);
    repeat (int'(rng_cfg[25:24]) % 3) cfg_edge();
    if (cfg_ack !== 1'b1 || cfg_rdata !== rdata) fail($sformatf("cfg_ack or cfg_rdata changed while the request to %h was high", address));
    cfg_req = 1'b0;
    cfg_addr = rng_cfg[15:0];
    cfg_we = rng_cfg[16];
    cfg_wdata = ~rng_cfg;
    wait_ack(1'b0, $sformatf("the request to %h falling", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    cfg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  task automatic reg_expect_masked(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== expected) fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, value, address, expected, mask));
  endtask

  // sequencing helpers
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(0.3 * core_period);
  endtask

  task automatic core_reset(input int count);
    @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1'b0;
    repeat (count) @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1'b1;
    checks_on = 1'b1;
    @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;
    cfg_checks_on = 1'b1;
    core_cycles(10);
    sink_on = 1'b1;
  endtask

  task automatic wait_segment(input string what);
    while (!segment_done()) @(posedge core_clk);
    #(0.3 * core_period);
  endtask

  // Nothing may leave after the last expected beat.
  task automatic quiet_period(input int count);
    core_cycles(count);
    if (cmd_valid || win_valid[0] || win_valid[1] || cmd_next < cmd_stop || win_next[0] < win_stop[0] || win_next[1] < win_stop[1]) begin
      fail($sformatf("streams not drained at the end: command %0d of %0d, words %0d of %0d and %0d of %0d",
                     cmd_next, cmd_stop, win_next[0], win_stop[0], win_next[1], win_stop[1]));
    end
  endtask

  // Counter checks once the block is idle. SUBBLOCKS and STALL_CYCLES are
  // exact; BUSY_CYCLES may differ from the bench's count by a few cycles at
  // each end of a busy stretch; EARLY_EXITS is bounded by the refined
  // subblocks with a zero offset.
  task automatic check_counters(input string what);
    logic [31:0] value;
    longint slack;
    reg_expect(REG_SUBBLOCKS, model_subblocks[31:0], {what, ", SUBBLOCKS"});
    reg_expect(REG_STALL, model_stalls[31:0], {what, ", STALL_CYCLES"});
    reg_read(REG_EARLY, value);
    if (longint'(value) > model_early_bound) begin
      fail($sformatf("%s, EARLY_EXITS: read %0d, but only %0d subblocks could have taken the early exit", what, value, model_early_bound));
    end
    reg_read(REG_BUSY, value);
    slack = 6 * model_busy_intervals + 6;
    if (longint'(value) + slack < model_busy || longint'(value) > model_busy + slack) begin
      fail($sformatf("%s, BUSY_CYCLES: read %0d, bench counted %0d in %0d busy stretches", what, value, model_busy, model_busy_intervals));
    end
    $display("%s: SUBBLOCKS %0d, STALL_CYCLES %0d, BUSY_CYCLES %0d (bench %0d), EARLY_EXITS %0d", what, model_subblocks, model_stalls, value, model_busy, model_early_bound);
  endtask

  task automatic report_throughput();
    real per_subblock;
    int steady_first;
    steady_first = expect_lo + 15;
    if (expect_hi - steady_first < 16) begin
      fail($sformatf("workload has %0d subblocks, too few for a steady-state figure", expect_hi - expect_lo));
    end else begin
      per_subblock = real'(done_cycle[expect_hi - 1] - done_cycle[steady_first]) / real'(expect_hi - 1 - steady_first);
      $display("FIGURE cycles_per_subblock %0.1f", per_subblock);
      if (per_subblock > real'(SUBBLOCK_BUDGET)) fail($sformatf("%0.1f cycles per subblock, over the %0d-cycle budget", per_subblock, SUBBLOCK_BUDGET));
    end
  endtask

  // data cases
  task automatic run_data_test(input string name, input bit stalls, input bit measure);
    load_case(name);
    cycle_limit = cycle + 40000 + longint'(subblock_count) * (stalls ? 2500 : 1000);
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after reset");
    clear_counter_models();
    stalls_on = stalls;
    start_segment(0, command_count, 0, word_count[0], 0, word_count[1]);
    streams_on = 1'b1;
    wait_segment(name);
    quiet_period(2000);
    if (measure) report_throughput();
    reg_expect(REG_STATUS, name == "misframe" ? 32'h3 : 32'h1, "STATUS at the end of the case");
    check_counters(name);
    if (name == "misframe") begin
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h1, "STATUS after clearing the framing error");
    end
  endtask

  // registers
  task automatic run_regs_test();
    logic [15:0] unmapped [0:9];
    int first_part;
    int replay;

    // reset values and decoding
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL reset value");
    reg_expect(REG_STATUS, 32'h1, "STATUS reset value");
    reg_expect(REG_SUBBLOCKS, 32'h0, "SUBBLOCKS reset value");
    reg_expect(REG_BUSY, 32'h0, "BUSY_CYCLES reset value");
    reg_expect(REG_STALL, 32'h0, "STALL_CYCLES reset value");
    reg_expect(REG_EARLY, 32'h0, "EARLY_EXITS reset value");
    unmapped = '{16'h0001, 16'h0002, 16'h0006, 16'h001C, 16'h0020, 16'h0104, 16'h1004, 16'h8000, 16'h8008, 16'hFFFF};
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, "unmapped address");

    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_write(16'h0104, 32'h0);
    reg_write(16'h8004, 32'h0);
    reg_write(16'h0005, 32'h0);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after writes to aliases of its address");
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    reg_expect(REG_STATUS, 32'h1, "STATUS after writing 0 to idle");
    reg_write(REG_CONTROL, 32'hFFFF_FFF1);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL with unused bits written");

    // enable 0 holds every command back, but windows are still taken
    load_case("hpel");
    cycle_limit = cycle + 300000 + longint'(subblock_count) * 6000;
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after clearing enable");
    command_block_check = 1'b1;
    clear_counter_models();
    stalls_on = 1'b1;
    start_segment(0, command_count, 0, word_count[0], 0, word_count[1]);
    streams_on = 1'b1;
    core_cycles(2000);
    if (cmd_accepted != 0) fail("commands accepted with enable at 0");
    if (words_taken[0] == 0 || words_taken[1] == 0) fail("no window words accepted with enable at 0");
    reg_expect(REG_STATUS, 32'h1, "STATUS with windows held and enable at 0");
    command_block_check = 1'b0;
    reg_write(REG_CONTROL, 32'h1);

    // busy while work is outstanding, and a second stop in mid-traffic
    while (mv_next == expect_lo && !segment_done()) @(posedge core_clk);
    #(0.3 * core_period);
    if (!segment_done()) reg_expect_masked(REG_STATUS, 32'h1, 32'h0, "STATUS idle bit during traffic");
    if (cmd_next < cmd_stop) begin
      // No command may be taken once the acknowledge of the write has risen.
      fork
        reg_write(REG_CONTROL, 32'h0);
        begin
          @(posedge cfg_ack);
          command_block_check = 1'b1;
        end
      join
      first_part = cmd_accepted;
      core_cycles(1500);
      command_block_check = 1'b0;
      reg_write(REG_CONTROL, 32'h1);
      $display("regs: enable cleared after %0d commands, traffic resumed", first_part);
    end

    // A pred beat held back for 65,600 cycles carries STALL_CYCLES and
    // BUSY_CYCLES into their upper halves.
    if (!segment_done()) begin
      while (pred_valid !== 1'b1 && !segment_done()) @(posedge core_clk);
      #(0.3 * core_period);
      progress_limit = 80000;
      pred_sink_hold = 1'b1;
      core_cycles(65600);
      pred_sink_hold = 1'b0;
      last_progress = cycle;
      progress_limit = 40000;
    end
    wait_segment("regs");
    quiet_period(1000);
    reg_expect(REG_STATUS, 32'h1, "STATUS after the case");
    check_counters("regs");

    // counters must read 0 in the first access after a core reset with the block idle
    if (model_subblocks == 0 || model_busy == 0) fail("counters expected non-zero before the idle reset");
    core_reset(10);
    reg_expect(REG_SUBBLOCKS, 32'h0, "SUBBLOCKS in the first access after an idle core reset");
    reg_expect(REG_BUSY, 32'h0, "BUSY_CYCLES after an idle core reset");
    reg_expect(REG_STALL, 32'h0, "STALL_CYCLES after an idle core reset");
    reg_expect(REG_EARLY, 32'h0, "EARLY_EXITS after an idle core reset");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after an idle core reset");

    // Replay at most two subblocks with their mv beats held back. The block
    // stays busy until the mv beats have left, and two held beats must not
    // stop the pred beats.
    replay = 1;
    while (replay < command_count && first_subblock[replay + 1] <= 2) replay++;
    mv_sink_hold = 1'b1;
    start_framed_segment(0, replay);
    while (pred_oldest < expect_hi) @(posedge core_clk);
    core_cycles(20);
    reg_expect_masked(REG_STATUS, 32'h1, 32'h0, "STATUS idle bit while mv beats wait");
    mv_sink_hold = 1'b0;
    wait_segment("regs replay");
    quiet_period(500);
    check_counters("regs replay");
    reg_write(REG_CONTROL, 32'h3);
    clear_counter_models();
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after counter clear");
    reg_expect(REG_SUBBLOCKS, 32'h0, "SUBBLOCKS after counter clear");
    reg_expect(REG_BUSY, 32'h0, "BUSY_CYCLES after counter clear");
    reg_expect(REG_STALL, 32'h0, "STALL_CYCLES after counter clear");
    reg_expect(REG_EARLY, 32'h0, "EARLY_EXITS after counter clear");

    // framing error on each list: set, write 0, write 1 to clear
    for (int l = 0; l < 2; l++) begin
      inject_word[l] = {4'h0, 60'h0AB_CDEF_0123_4567};
      inject_pending[l] = 1'b1;
      core_cycles(40);
      if (inject_pending[l]) fail($sformatf("window %0d did not take the unflagged word at count 0", l));
      reg_expect(REG_STATUS, 32'h3, $sformatf("STATUS after an unflagged word on list %0d", l));
      reg_write(REG_STATUS, 32'h1);
      reg_expect(REG_STATUS, 32'h3, "STATUS after writing 0 to the framing error");
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h1, "STATUS after writing 1 to the framing error");
    end

    // the dropped words spoil nothing, and a core reset clears the error
    start_framed_segment(0, 1);
    wait_segment("regs after framing errors");
    quiet_period(300);
    reg_expect(REG_STATUS, 32'h1, "STATUS after a clean command");
    inject_word[0] = {4'h0, 60'h0};
    inject_pending[0] = 1'b1;
    core_cycles(40);
    reg_expect(REG_STATUS, 32'h3, "STATUS after an unflagged word");
    core_reset(6);
    reg_expect(REG_STATUS, 32'h1, "STATUS after a core reset clears the framing error");
  endtask

  // core reset: register access phases, enable reset value, mid-traffic
  int pulse_width = 5;

  task automatic pulse_core_reset_at(input int anchor, input real delay);
    case (anchor)
      0: @(posedge cfg_req);
      1: @(posedge cfg_ack);
      default: @(negedge cfg_ack);
    endcase
    #(delay);
    core_reset(pulse_width);
  endtask

  task automatic check_port_in_step(input string what);
    reg_expect(REG_ID, ID_VALUE, {what, ", next ID read"});
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, {what, ", CONTROL read after write 0"});
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1, {what, ", CONTROL read after write 1"});
    reg_expect(REG_STATUS, 32'h1, {what, ", STATUS"});
    reg_expect(16'h0020, 32'h0, {what, ", unmapped read"});
  endtask

  // The cache and reconstruction share the core reset, so the streams
  // restart at the first command that no stream has touched.
  task automatic reset_mid_traffic(input int c_hi, input string where);
    int restart;
    int last_word;
    core_rst_n = 1'b0;
    restart = cmd_next;
    for (int l = 0; l < 2; l++) begin
      last_word = win_next[l] - 1;
      if (last_word >= 0 && sb_command[last_word / WINDOW_WORDS] + 1 > restart) restart = sb_command[last_word / WINDOW_WORDS] + 1;
    end
    if (restart >= c_hi) fatal($sformatf("core_reset: no command left after the reset at %s", where));
    $display("core_reset: reset at %s, subblock %0d done, restart at command %0d of %0d", where, pred_oldest, restart, c_hi);
    start_framed_segment(restart, c_hi);
    core_cycles(20);
    core_rst_n = 1'b1;
  endtask

  task automatic run_core_reset_test();
    logic [31:0] value;
    real delays [0:3];
    int base_latency;
    int c_hi;
    int in_window;
    bit in_reset;

    // reference access latency
    reg_expect(REG_ID, ID_VALUE, "ID");
    base_latency = ack_wait_last;
    $display("core_reset: acknowledge seen %0d cfg_clk cycles after the request", base_latency);

    // A short core reset at every core_clk edge of a read and of a write,
    // from the request to past the acknowledge.
    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step <= int'(5.0 * (base_latency + 3) / core_period); step++) begin
        fork
          pulse_core_reset_at(0, 0.2 + core_period * step);
          begin
            if (write) reg_write(REG_CONTROL, 32'h0);
            else reg_expect(REG_ID, ID_VALUE, $sformatf("ID read with a core reset %0.1f ns after the request", 0.2 + core_period * step));
          end
        join
        core_cycles(20);
        if (write) begin
          // The write is lost when the core served it before the reset.
          reg_read(REG_CONTROL, value);
          if (value !== 32'h0 && value !== 32'h1) fail($sformatf("CONTROL %h after a write of 0 around a core reset", value));
        end
        check_port_in_step($sformatf("%s with a core reset %0.1f ns after the request", write ? "write" : "read", 0.2 + core_period * step));
      end
      delays = '{0.2, 1.3, 2.9, 4.4};
      for (int anchor = 1; anchor < 3; anchor++) begin
        foreach (delays[d]) begin
          fork
            pulse_core_reset_at(anchor, delays[d]);
            begin
              if (write) reg_write(REG_CONTROL, 32'h0);
              else reg_expect(REG_ID, ID_VALUE, $sformatf("ID read with a core reset %0.1f ns after the acknowledge %s", delays[d], anchor == 1 ? "rose" : "fell"));
            end
          join
          core_cycles(20);
          if (write) begin
            reg_read(REG_CONTROL, value);
            if (value !== 32'h0 && value !== 32'h1) fail($sformatf("CONTROL %h after a write of 0 around a core reset", value));
          end
          check_port_in_step($sformatf("%s with a core reset %0.1f ns after the acknowledge %s", write ? "write" : "read", delays[d], anchor == 1 ? "rose" : "fell"));
        end
      end
    end

    // a request raised inside a long core reset waits for its end
    @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1'b0;
    core_cycles(12);
    fork
      reg_expect(REG_ID, ID_VALUE, "ID read raised during a core reset");
      begin
        in_reset = 1'b1;
        while (in_reset) begin
          cfg_edge();
          if (cfg_ack === 1'b1) fail("cfg_ack rose while the core was in reset for a request raised in the reset");
          if (core_rst_n === 1'b1) in_reset = 1'b0;
        end
      end
      begin
        core_cycles(60);
        core_rst_n = 1'b1;
      end
    join
    check_port_in_step("after a request raised during a core reset");

    // enable resets to 1: write 0, reset, read in the first cfg_clk cycle
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after clearing enable");
    core_reset(10);
    wait (core_rst_n === 1'b1);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL in the first cfg_clk cycle after a core reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a core reset");

    // traffic with no register write, a core reset in mid-window, and one
    // while a subblock is half out with mv beats queued
    load_case("random");
    c_hi = 0;
    while (c_hi < command_count && (c_hi < 8 || first_subblock[c_hi] < 40)) c_hi++;
    cycle_limit = cycle + 200000 + longint'(first_subblock[c_hi]) * 3000;
    clear_counter_models();
    stalls_on = 1'b1;
    start_framed_segment(0, c_hi);
    streams_on = 1'b1;
    forever begin
      @(posedge core_clk);
      in_window = win_next[0] % WINDOW_WORDS;
      if (mv_next - expect_lo >= 2 && in_window >= 30 && in_window < 100) break;
      if (segment_done()) fatal("core_reset: the case ended before a mid-window point");
    end
    #(0.3 * core_period);
    reset_mid_traffic(c_hi, $sformatf("word %0d of list 0 window %0d", in_window, win_next[0] / WINDOW_WORDS));

    while (mv_next - expect_lo < 1 && !segment_done()) @(posedge core_clk);
    #(0.3 * core_period);
    mv_sink_hold = 1'b1;
    forever begin
      @(posedge core_clk);
      if (mv_valid === 1'b1 && pred_oldest < expect_hi && beats_seen[pred_oldest] >= 8 && beats_seen[pred_oldest] < 56) break;
      if (pred_oldest > mv_next + 2 || segment_done()) fatal("core_reset: no point with a subblock half out and mv beats waiting");
    end
    #(0.3 * core_period);
    reset_mid_traffic(c_hi, $sformatf("pred beat %0d of subblock %0d with mv beat %0d waiting", beats_seen[pred_oldest], pred_oldest, mv_next));
    mv_sink_hold = 1'b0;

    wait_segment("core_reset");
    quiet_period(1000);
    reg_expect(REG_STATUS, 32'h1, "STATUS after traffic");
    check_counters("core_reset");
  endtask

  // configuration reset in mid-access while traffic runs
  task automatic cfg_reset_during_access(input int phase, input bit write, input int length);
    logic [15:0] address;
    address = write ? REG_CONTROL : REG_ID;
    cfg_edge();
    cfg_addr = address;
    cfg_we = write;
    cfg_wdata = 32'h1;
    cfg_req = 1'b1;
    if (phase < 3) begin
      repeat (phase + 1) cfg_edge();
    end else begin
      wait_ack(1'b1, "a request before a configuration reset");
      if (phase == 4) begin
        cfg_req = 1'b0;
        cfg_edge();
      end
    end
    #0.6;

    // The requester shares the configuration reset and drops its request.
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (length) @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;

    // first cfg_clk cycle after the reset: another register, then the repeat
    reg_expect(REG_CONTROL, 32'h1, $sformatf("CONTROL read in the first cfg_clk cycle after a configuration reset in phase %0d", phase));
    if (write) reg_write(REG_CONTROL, 32'h1);
    else reg_expect(REG_ID, ID_VALUE, "repeated ID read");
    reg_expect(16'h0024, 32'h0, "unmapped read after a configuration reset");
    reg_expect_masked(REG_STATUS, 32'h2, 32'h0, "STATUS framing error after a configuration reset");
    reg_expect(REG_ID, ID_VALUE, "ID read after a configuration reset");
  endtask

  // Configuration resets around the core acknowledge. The bench cannot see
  // the core side, so it places each reset by the latency of the access
  // before it. The core's acknowledge is up from before the second cfg_clk
  // edge ahead of the cfg_ack rise until two or three core cycles after
  // that rise. Kinds 0 and 1 reset two and one edges ahead of the rise,
  // with the request still up, and kind 2 resets 0.6 ns after the requester
  // has dropped its request on seeing cfg_ack. In every kind the request
  // has reached the core, so a write must have taken effect. After a
  // 2-cycle reset of kind 0 or 1 the acknowledge synchronizer still holds
  // a 1 when the reset ends.
  localparam int ACK_CASE_KINDS = 3;

  realtime core_edge_time = 0;
  realtime cfg_phase = 0;
  int      ack_case_count [0:ACK_CASE_KINDS-1] = '{default: 0};
  int      ack_case_writes [0:ACK_CASE_KINDS-1] = '{default: 0};
  int      ack_case_short [0:ACK_CASE_KINDS-1] = '{default: 0};
  int      ack_case_early [0:ACK_CASE_KINDS-1] = '{default: 0};
  int      ack_case_missed [0:ACK_CASE_KINDS-1] = '{default: 0};
  bit      ack_case_tenth [0:ACK_CASE_KINDS-1][0:9] = '{default: '{default: 1'b0}};

  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge cfg_clk) cfg_phase = $realtime - core_edge_time;

  function automatic string ack_case_name(input int kind);
    case (kind)
      0: return "two edges before cfg_ack, request up";
      1: return "one edge before cfg_ack, request up";
      default: return "request down, cfg_ack up";
    endcase
  endfunction

  task automatic cfg_reset_around_ack(input int kind, input bit write, input int length, input bit request_at_release);
    logic [15:0] address;
    logic [31:0] value;
    int          latency;
    int          tenth;
    string       what;

    latency = ack_wait_last;
    if (latency < 4) fatal($sformatf("cfg_reset: acknowledge latency %0d is too short to place a reset ahead of it", latency));
    address = write ? REG_CONTROL : REG_ID;
    what = $sformatf("%s, %s, %0d-cycle configuration reset", write ? "write" : "read", ack_case_name(kind), length);
    cfg_edge();
    if (cfg_ack !== 1'b0) fatal($sformatf("cfg_ack %b before a new request", cfg_ack));
    cfg_addr = address;
    cfg_we = write;
    cfg_wdata = 32'h0;
    cfg_req = 1'b1;
    if (kind < 2) begin
      repeat (latency - 2 + kind) cfg_edge();
      if (cfg_ack !== 1'b0) ack_case_missed[kind]++;
    end else begin
      wait_ack(1'b1, what);
      if (!write && cfg_rdata !== ID_VALUE) fail($sformatf("%s: read %h, expected %h", what, cfg_rdata, ID_VALUE));
      cfg_req = 1'b0;
    end
    #0.6;

    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    tenth = int'($floor(cfg_phase / core_period * 10.0));
    ack_case_tenth[kind][tenth > 9 ? 9 : tenth] = 1'b1;
    ack_case_count[kind]++;
    if (write) ack_case_writes[kind]++;
    if (length == 2) ack_case_short[kind]++;
    if (request_at_release) ack_case_early[kind]++;
    repeat (length) @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;

    // first access with the release or in the next cycle
    if (request_at_release) cfg_handshake(1'b0, REG_CONTROL, 32'd0, value);
    else reg_read(REG_CONTROL, value);
    if (value !== (write ? 32'h0 : 32'h1)) fail($sformatf("%s: CONTROL read %h after the reset, expected %h", what, value, write ? 32'h0 : 32'h1));

    // the requester repeats the access
    if (write) begin
      reg_write(REG_CONTROL, 32'h0);
      reg_expect(REG_CONTROL, 32'h0, {what, ", CONTROL after the repeated write"});
      reg_write(REG_CONTROL, 32'h1);
      reg_expect(REG_CONTROL, 32'h1, {what, ", CONTROL after enabling again"});
    end else begin
      reg_expect(REG_ID, ID_VALUE, {what, ", repeated ID read"});
    end
  endtask

  task automatic report_ack_cases();
    int tenths;
    for (int kind = 0; kind < ACK_CASE_KINDS; kind++) begin
      tenths = 0;
      for (int t = 0; t < 10; t++) tenths += ack_case_tenth[kind][t];
      $display("cfg_reset: %s: %0d resets (%0d writes, %0d of 2 cycles, %0d with the request at the release), %0d of 10 tenths of the core_clk period, %0d placed late",
               ack_case_name(kind), ack_case_count[kind], ack_case_writes[kind], ack_case_short[kind], ack_case_early[kind], tenths, ack_case_missed[kind]);
    end
  endtask

  task automatic run_cfg_reset_test();
    int c_hi;
    bit register_work_done;
    load_case("workload");
    c_hi = command_count;
    cycle_limit = cycle + 200000 + longint'(first_subblock[c_hi]) * 3000;
    clear_counter_models();
    stalls_on = 1'b1;
    start_framed_segment(0, c_hi);
    streams_on = 1'b1;
    register_work_done = 1'b0;
    fork
      begin
        // Each round shifts the clock phase by about a core cycle, so the
        // eight rounds meet each access phase at different core phases.
        for (int round = 0; round < 8; round++) begin
          for (int phase = 0; phase < 5; phase++) begin
            cfg_reset_during_access(phase, round % 2, round < 4 ? 2 : 6);
          end

          // Over the eight rounds each kind meets every combination of
          // read or write, reset length and request timing once.
          for (int kind = 0; kind < ACK_CASE_KINDS; kind++) begin
            cfg_reset_around_ack(kind, (round + kind) % 2 == 1, round % 4 < 2 ? 2 : 6, round >= 4);
          end
          if (segment_done()) fail("cfg_reset: traffic ended before the configuration resets did");
        end
        register_work_done = 1'b1;
      end
      wait_segment("cfg_reset");
    join
    if (!register_work_done) fail("cfg_reset: register sequence incomplete");
    report_ack_cases();
    quiet_period(1000);
    reg_expect(REG_STATUS, 32'h1, "STATUS after traffic");
    check_counters("cfg_reset");
  endtask

  // test selection
  string test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 32'd1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
    rng_phase = xorshift(32'h1234_5678 ^ (seed * 32'h9E37_79B9));
    rng_cmd = xorshift(32'h0bad_cafe ^ seed);
    rng_win[0] = xorshift(32'h5eed_0001 ^ (seed << 3));
    rng_win[1] = xorshift(32'h5eed_0002 ^ (seed << 5));
    rng_pred = xorshift(32'h00c0_ffee ^ (seed << 7));
    rng_mv = xorshift(32'h0f00_d00d ^ (seed << 9));
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    power_on_reset();
    case (test_name)
      "workload": run_data_test("workload", 1'b0, 1'b1);
      "random", "hpel", "border", "sadband", "extremes", "misframe": run_data_test(test_name, 1'b1, 1'b0);
      "regs": run_regs_test();
      "core_reset": run_core_reset_test();
      "cfg_reset": run_cfg_reset_test();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("register accesses: longest acknowledge %0d cfg_clk cycles, %0d acknowledges", ack_wait_max, ack_rises);
    finish_bench();
  end

endmodule

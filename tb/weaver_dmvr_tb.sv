// Self-checking top-level testbench of weaver_dmvr
`timescale 1ns/1ps

module weaver_dmvr_tb;

  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_SUBBLOCKS = 4096;
  localparam int MAX_WORDS = MAX_SUBBLOCKS * 135 + 4096;
  localparam int MAX_BEATS = MAX_SUBBLOCKS * 64;
  localparam int MAX_SKIPS = 1024;
  localparam int SUBBLOCK_BUDGET = 512;
  localparam int NARROW_SUBBLOCK_BUDGET = 256;
  localparam int CU_8X8_BUDGET = 128;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_SUBBLOCKS = 16'h000C;
  localparam logic [15:0] REG_BUSY = 16'h0010;
  localparam logic [15:0] REG_STALL = 16'h0014;
  localparam logic [15:0] REG_EARLY = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h574D_0003;

  // CONTROL fields
  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR = 32'h2;
  localparam logic [31:0] CONTROL_FREEZE = 32'h4;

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

  string   test_list [$];
  realtime test_start = 0;

  // Times in messages count from the start of the current test.
  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime - test_start);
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
  bit          command_error [0:MAX_COMMANDS-1];
  logic [13:0] sb_tag [0:MAX_SUBBLOCKS-1];
  int          sb_command [0:MAX_SUBBLOCKS-1];
  bit          sb_skip [0:MAX_SUBBLOCKS-1];
  bit          sb_w8 [0:MAX_SUBBLOCKS-1];
  bit          sb_h8 [0:MAX_SUBBLOCKS-1];
  int          sb_beats [0:MAX_SUBBLOCKS-1];
  logic [63:0] sb_slots [0:MAX_SUBBLOCKS-1];
  bit          sb_window_mismatch [0:MAX_SUBBLOCKS-1];
  logic [63:0] expected_beat [0:MAX_BEATS-1];
  logic [63:0] expected_filled [0:MAX_SUBBLOCKS-1];
  logic [31:0] expected_mv [0:MAX_SUBBLOCKS-1];
  bit          expected_mv_filled [0:MAX_SUBBLOCKS-1];

  // subblock shapes
  function automatic int shape_width(input bit w8);
    return w8 ? 8 : 16;
  endfunction

  function automatic int shape_height(input bit h8);
    return h8 ? 8 : 16;
  endfunction

  function automatic string shape_name(input bit w8, input bit h8);
    return $sformatf("%0dx%0d", shape_width(w8), shape_height(h8));
  endfunction

  function automatic int window_length(input bit w8, input bit h8);
    return (w8 ? 4 : 5) * (h8 ? 19 : 27);
  endfunction

  // Beat slots are {row, quad}, so an 8-wide subblock leaves quads 2 and 3 empty.
  function automatic logic [63:0] shape_slots(input bit w8, input bit h8);
    logic [63:0] slots;
    slots = '0;
    for (int row = 0; row < shape_height(h8); row++) begin
      for (int quad = 0; quad < shape_width(w8) / 4; quad++) slots[row * 4 + quad] = 1'b1;
    end
    return slots;
  endfunction

  // window framing as the writer sees it, from each first word's shape flags
  int          windows_clean [0:1];
  int          window_first [0:1][0:MAX_SUBBLOCKS];
  bit          window_w8 [0:1][0:MAX_SUBBLOCKS-1];
  bit          window_h8 [0:1][0:MAX_SUBBLOCKS-1];
  bit          stream_clean [0:1];
  bit          expect_error = 1'b0;

  function automatic logic [63:0] window_word(input int list, input int index);
    return (list == 0) ? win0_mem[index] : win1_mem[index];
  endfunction

  task automatic walk_windows(input int list);
    int position;
    int length;
    int count;
    bit clean;
    logic [63:0] word;
    position = 0;
    count = 0;
    clean = 1'b1;
    while (clean && position < word_count[list] && count < MAX_SUBBLOCKS) begin
      word = window_word(list, position);
      length = window_length(word[62], word[61]);
      if (!word[63] || position + length > word_count[list]) clean = 1'b0;
      for (int k = 1; clean && k < length; k++) begin
        if (window_word(list, position + k)[63]) clean = 1'b0;
      end
      if (clean) begin
        window_first[list][count] = position;
        window_w8[list][count] = word[62];
        window_h8[list][count] = word[61];
        count++;
        position += length;
      end
    end
    if (position < word_count[list]) clean = 1'b0;
    window_first[list][count] = position;
    windows_clean[list] = count;
    stream_clean[list] = clean;
  endtask

  // window of a list that holds a word, counted over the clean windows
  function automatic int window_index(input int list, input int word);
    int n;
    n = 0;
    while (n + 1 < windows_clean[list] && window_first[list][n + 1] <= word) n++;
    return n;
  endfunction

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
    int mismatches;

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

    // Subblocks of every command. A set width-8 or height-8 bit wins over
    // its size code, and a non-zero code beside it is an error.
    subblock = 0;
    for (int c = 0; c < command_count; c++) begin
      if (cmd_mem[c][95:89] !== 7'd0) begin
        fatal($sformatf("command %0d has non-zero bits 95:89", c));
        return;
      end
      columns = cmd_mem[c][87] ? 1 : 1 << cmd_mem[c][73:72];
      rows = cmd_mem[c][88] ? 1 : 1 << cmd_mem[c][75:74];
      command_error[c] = (cmd_mem[c][87] && cmd_mem[c][73:72] != 2'd0) || (cmd_mem[c][88] && cmd_mem[c][75:74] != 2'd0);
      first_subblock[c] = subblock;
      if (subblock + columns * rows > MAX_SUBBLOCKS) begin
        fatal("case holds more subblocks than the bench");
        return;
      end
      for (int i = 0; i < columns * rows; i++) begin
        sb_tag[subblock] = {i[5:0], cmd_mem[c][86:79]};
        sb_command[subblock] = c;
        sb_skip[subblock] = 1'b0;
        sb_w8[subblock] = cmd_mem[c][87];
        sb_h8[subblock] = cmd_mem[c][88];
        sb_beats[subblock] = shape_width(cmd_mem[c][87]) * shape_height(cmd_mem[c][88]) / 4;
        sb_slots[subblock] = shape_slots(cmd_mem[c][87], cmd_mem[c][88]);
        sb_window_mismatch[subblock] = 1'b0;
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
      if (!sb_slots[cursor][slot]) begin
        fatal($sformatf("pred.hex line %0d (tag %h) has row %0d quad %0d, outside its %s subblock",
                        p, tag, pred_file[p][57:54], pred_file[p][59:58], shape_name(sb_w8[cursor], sb_h8[cursor])));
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
      if (!sb_skip[j] && (expected_filled[j] != sb_slots[j] || !expected_mv_filled[j])) begin
        fatal($sformatf("case has no complete expectation for subblock %0d (tag %h) and does not skip it", j, sb_tag[j]));
      end
    end

    // A framed case can be cut at any command boundary. The windows before
    // the first framing fault pair with the subblocks by position, and one
    // whose shape flags differ from its subblock spoils that subblock.
    walk_windows(0);
    walk_windows(1);
    framed = stream_clean[0] && stream_clean[1] && windows_clean[0] == subblock_count && windows_clean[1] == subblock_count;
    expect_error = !stream_clean[0] || !stream_clean[1];
    mismatches = 0;
    for (int c = 0; c < command_count; c++) begin
      if (command_error[c]) expect_error = 1'b1;
    end
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < windows_clean[l] && j < subblock_count; j++) begin
        if (window_w8[l][j] != sb_w8[j] || window_h8[l][j] != sb_h8[j]) begin
          if (!sb_window_mismatch[j]) mismatches++;
          sb_window_mismatch[j] = 1'b1;
          expect_error = 1'b1;
        end
      end
    end
    for (int j = 0; j < subblock_count; j++) begin
      if (sb_window_mismatch[j] && !sb_skip[j]) begin
        fatal($sformatf("case expects the samples of subblock %0d (tag %h), whose window shape differs from its command", j, sb_tag[j]));
      end
    end

    framing = framed ? "framed" : "not framed";
    $display("case %s: %0d commands, %0d subblocks, %0d and %0d window words, %0d skipped tags, %s",
             name, command_count, subblock_count, word_count[0], word_count[1], skip_count, framing);
    if (expect_error) begin
      $display("case %s: STATUS error expected (list 0 %s, list 1 %s, %0d command size errors, %0d subblocks with a window of another shape)",
               name, stream_state(0), stream_state(1), count_command_errors(), mismatches);
    end
  endtask

  function automatic string stream_state(input int list);
    if (stream_clean[list]) return "clean";
    return "misframed";
  endfunction

  function automatic int count_command_errors();
    int count;
    count = 0;
    for (int c = 0; c < command_count; c++) count += int'(command_error[c]);
    return count;
  endfunction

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

  // Bench counts of SUBBLOCKS, STALL_CYCLES and BUSY_CYCLES at each of the
  // last HISTORY core cycles, so that a read can be matched with the cycle
  // that served it. Entry n holds the events of the cycles before cycle n.
  localparam int HISTORY = 4096;
  longint history_counts [0:2][0:HISTORY-1];

  always @(negedge core_clk) begin
    history_counts[0][int'(cycle % HISTORY)] = model_subblocks;
    history_counts[1][int'(cycle % HISTORY)] = model_stalls;
    history_counts[2][int'(cycle % HISTORY)] = model_busy;
  end

  function automatic longint history_at(input int counter, input longint at);
    return history_counts[counter][int'(at % HISTORY)];
  endfunction

  // Counters as the bench expects them under freeze and counter clear: its
  // own counts less an offset, or the counts taken when the freeze began.
  bit     model_frozen = 1'b0;
  longint frozen_count [0:2] = '{default: 0};
  longint count_offset [0:2] = '{default: 0};
  int     early_first = 0;

  // serve latency, timed accesses and the counters as read
  int          serve_latency = -1;
  longint      access_registered = 0;
  longint      access_acknowledged = 0;
  int          access_mv_next = 0;
  logic [31:0] counter_read [0:3];
  longint      counter_registered [0:3];
  longint      counter_acknowledged [0:3];
  logic [31:0] frozen_read [0:3];

  function automatic longint expected_count(input int counter, input longint served);
    return (model_frozen ? frozen_count[counter] : history_at(counter, served)) - count_offset[counter];
  endfunction

  task automatic clear_freeze_model();
    model_frozen = 1'b0;
    frozen_count = '{default: 0};
    count_offset = '{default: 0};
    early_first = expect_lo;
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
                  window_first[0][first_subblock[c_lo]], window_first[0][first_subblock[c_hi]],
                  window_first[1][first_subblock[c_lo]], window_first[1][first_subblock[c_hi]]);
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

  // After a directed reset the command and both windows are offered
  // without stalls until their first transfer.
  bit eager [0:2] = '{default: 1'b0};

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
        if (cmd_next < cmd_stop && (eager[0] || !stall_draw(rng_cmd, cmd_level))) begin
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
          end else if (win_next[l] < win_stop[l] && (eager[l + 1] || !stall_draw(rng_win[l], win_level[l]))) begin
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

  // long holds of 200 to 711 cycles on either south link or both
  bit          long_holds = 1'b0;
  logic [31:0] rng_hold = 32'h4011_d5ee;
  int          long_hold_left = 0;
  bit          long_hold_pred = 1'b0;
  bit          long_hold_mv = 1'b0;
  int          long_hold_count [0:3] = '{default: 0};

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
      if (long_holds) begin
        if (long_hold_left > 0) begin
          long_hold_left--;
        end else begin
          rng_hold = xorshift(rng_hold);
          long_hold_pred = rng_hold[0];
          long_hold_mv = rng_hold[1];
          long_hold_left = (rng_hold[1:0] != 2'd0) ? 200 + int'(rng_hold[10:2]) : 20 + int'(rng_hold[8:2]);
          long_hold_count[rng_hold[1:0]]++;
        end
      end

      // One sink at a time may wait for the other link to finish a subblock.
      pred_ready <= !pred_sink_hold && !(long_holds && long_hold_pred) && pred_hold == 0 && !stall_draw(rng_pred, pred_level) && !(pred_waits_for_mv && mv_next <= pred_oldest && mv_next < expect_hi);
      mv_ready <= !mv_sink_hold && !(long_holds && long_hold_mv) && mv_hold == 0 && !stall_draw(rng_mv, mv_level) && !(mv_waits_for_pred && pred_oldest <= mv_next && pred_oldest < expect_hi);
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
      fail($sformatf("pred beat %h has tag CU %h subblock %0d, expected CU %h subblock %0d (case subblock %0d, %0d of %0d beats in)",
                     beat, beat[47:40], beat[53:48], sb_tag[j][7:0], sb_tag[j][13:8], j, beats_seen[j], sb_beats[j]));
    end else if (beat[63:60] != 4'd0) begin
      fail($sformatf("pred beat %h has non-zero bits 63:60", beat));
    end else if (!sb_slots[j][slot]) begin
      fail($sformatf("pred beat for CU %h subblock %0d has row %0d quad %0d, outside its %s subblock (case subblock %0d)",
                     beat[47:40], beat[53:48], beat[57:54], beat[59:58], shape_name(sb_w8[j], sb_h8[j]), j));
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
      if (beats_seen[j] == sb_beats[j]) begin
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
      if (!sb_skip[j] && (beat[14] != (cmd_mem[sb_command[j]][76] && !(sb_w8[j] && sb_h8[j])) || (sb_w8[j] && sb_h8[j] && beat[28:15] != 14'd0))) begin
        fail($sformatf("mv beat of CU %h subblock %0d (case subblock %0d, %s, dmvr %0d) gives refined %0d dx %0d dy %0d",
                       beat[7:0], beat[13:8], j, shape_name(sb_w8[j], sb_h8[j]), cmd_mem[sb_command[j]][76],
                       beat[14], $signed(beat[21:15]), $signed(beat[28:22])));
      end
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

        // first offers after a directed reset
        if (eager[0] && cmd_ready === 1'b1) begin
          if (cmd_valid !== 1'b1) fail("no command offered in the first cycle of cmd_ready after the reset");
          eager[0] = 1'b0;
        end
        for (int l = 0; l < 2; l++) begin
          if (eager[l + 1] && win_ready[l] === 1'b1) begin
            if (win_valid[l] !== 1'b1) fail($sformatf("no window word offered in the first cycle of win%0d_ready after the reset", l));
            eager[l + 1] = 1'b0;
          end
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
          fatal($sformatf("no pred or mv beat for %0d cycles; subblock %0d has %0d of %0d pred beats, mv beat %0d of %0d outstanding",
                          progress_limit, pred_oldest, pred_oldest < expect_hi ? beats_seen[pred_oldest] : 0,
                          pred_oldest < expect_hi ? sb_beats[pred_oldest] : 0, mv_next, expect_hi));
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

  task automatic report_throughput(input string figure, input int budget);
    real per_subblock;
    int steady_first;
    steady_first = expect_lo + 15;
    if (expect_hi - steady_first < 16) begin
      fail($sformatf("workload has %0d subblocks, too few for a steady-state figure", expect_hi - expect_lo));
    end else begin
      per_subblock = real'(done_cycle[expect_hi - 1] - done_cycle[steady_first]) / real'(expect_hi - 1 - steady_first);
      $display("FIGURE %s %0.1f", figure, per_subblock);
      if (per_subblock > real'(budget)) fail($sformatf("%0.1f cycles per subblock, over the %0d-cycle budget", per_subblock, budget));
    end
  endtask

  // A shape workload must hold that shape only, with DMVR and BDOF on
  // where they apply, or its figure would mean something else.
  task automatic check_workload_shape(input bit w8, input bit h8);
    for (int j = 0; j < subblock_count; j++) begin
      if (sb_w8[j] != w8 || sb_h8[j] != h8) begin
        fatal($sformatf("case %s: subblock %0d is %s, the workload is of %s subblocks", case_name, j, shape_name(sb_w8[j], sb_h8[j]), shape_name(w8, h8)));
        return;
      end
    end
    for (int c = 0; c < command_count; c++) begin
      if (!(w8 && h8) && !(cmd_mem[c][76] && cmd_mem[c][77])) begin
        fatal($sformatf("case %s: command %0d has DMVR %0d and BDOF %0d, the workload needs both on", case_name, c, cmd_mem[c][76], cmd_mem[c][77]));
        return;
      end
    end
  endtask

  // data cases
  task automatic run_data_test(input string name, input bit stalls, input bit measure);
    load_case(name);
    if (finished) return;
    case (name)
      "workload_16x8": check_workload_shape(1'b0, 1'b1);
      "workload_8x16": check_workload_shape(1'b1, 1'b0);
      "workload_8x8": check_workload_shape(1'b1, 1'b1);
      "shapes": check_all_sizes();
      "small_after_refined": check_small_after_refined();
      default: ;
    endcase
    cycle_limit = cycle + 40000 + longint'(subblock_count) * (stalls ? 2500 : 1000);
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS after reset");
    clear_counter_models();
    stalls_on = stalls;
    start_segment(0, command_count, 0, word_count[0], 0, word_count[1]);
    streams_on = 1'b1;
    wait_segment(name);
    quiet_period(2000);
    if (measure) begin
      case (name)
        "workload_16x8": report_throughput("cycles_per_subblock_16x8", NARROW_SUBBLOCK_BUDGET);
        "workload_8x16": report_throughput("cycles_per_subblock_8x16", NARROW_SUBBLOCK_BUDGET);
        "workload_8x8": report_throughput("cycles_per_cu_8x8", CU_8X8_BUDGET);
        default: report_throughput("cycles_per_subblock", SUBBLOCK_BUDGET);
      endcase
    end
    reg_expect(REG_STATUS, expect_error ? 32'h3 : 32'h1, "STATUS at the end of the case");
    check_counters(name);
    if (expect_error) begin
      reg_write(REG_STATUS, 32'h2);
      reg_expect(REG_STATUS, 32'h1, "STATUS after clearing the error");
    end
  endtask

  // The shapes case must hold every CU size from 8x8 to 128x128.
  task automatic check_all_sizes();
    bit seen [0:4][0:4];
    int width_step;
    int height_step;
    int missing;
    seen = '{default: '{default: 1'b0}};
    for (int c = 0; c < command_count; c++) begin
      width_step = cmd_mem[c][87] ? 0 : 1 + int'(cmd_mem[c][73:72]);
      height_step = cmd_mem[c][88] ? 0 : 1 + int'(cmd_mem[c][75:74]);
      seen[width_step][height_step] = 1'b1;
    end
    missing = 0;
    for (int w = 0; w < 5; w++) begin
      for (int h = 0; h < 5; h++) begin
        if (!seen[w][h]) begin
          fail($sformatf("case %s holds no %0dx%0d CU", case_name, 8 << w, 8 << h));
          missing++;
        end
      end
    end
    $display("case %s: %0d of 25 CU sizes", case_name, 25 - missing);
  endtask

  // A refined subblock followed by at least two 8x8 CUs.
  task automatic check_small_after_refined();
    int runs;
    runs = 0;
    for (int j = 0; j + 2 < subblock_count; j++) begin
      if (!(sb_w8[j] && sb_h8[j]) && cmd_mem[sb_command[j]][76] && sb_w8[j + 1] && sb_h8[j + 1] && sb_w8[j + 2] && sb_h8[j + 2]) runs++;
    end
    $display("case %s: %0d refined subblocks followed by two or more 8x8 CUs", case_name, runs);
    if (runs == 0) fatal($sformatf("case %s holds no refined subblock followed by 8x8 CUs", case_name));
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
    reg_write(REG_CONTROL, 32'hFFFF_FFF5);
    reg_expect(REG_CONTROL, 32'h5, "CONTROL with freeze and unused bits written");
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after clearing freeze");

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
      if (last_word >= 0 && sb_command[window_index(l, last_word)] + 1 > restart) restart = sb_command[window_index(l, last_word)] + 1;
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
      in_window = win_next[0] - window_first[0][window_index(0, win_next[0])];
      if (mv_next - expect_lo >= 2 && in_window >= 30 && in_window < 100) break;
      if (segment_done()) fatal("core_reset: the case ended before a mid-window point");
    end
    #(0.3 * core_period);
    reset_mid_traffic(c_hi, $sformatf("word %0d of list 0 window %0d", in_window, window_index(0, win_next[0])));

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

  realtime cfg_edge_time = 0;

  always @(posedge core_clk) core_edge_time = $realtime;
  always @(posedge cfg_clk) cfg_edge_time = $realtime;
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

  // shape errors: STATUS clear up to the first bad command or window
  function automatic bit command_has_fault(input int c);
    if (command_error[c]) return 1'b1;
    for (int j = first_subblock[c]; j < first_subblock[c + 1]; j++) begin
      if (sb_window_mismatch[j] || j >= windows_clean[0] || j >= windows_clean[1]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_shape_error_test();
    int cut;
    load_case("shape_error");
    if (finished) return;
    if (!expect_error) begin
      fatal("case shape_error holds no bad command or window");
      return;
    end
    cut = 0;
    while (cut < command_count && !command_has_fault(cut)) cut++;
    cycle_limit = cycle + 40000 + longint'(subblock_count) * 2500;
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
    clear_counter_models();
    stalls_on = 1'b1;

    start_segment(0, cut, 0, window_first[0][first_subblock[cut]], 0, window_first[1][first_subblock[cut]]);
    streams_on = 1'b1;
    wait_segment("shape_error, good part");
    quiet_period(500);
    reg_expect(REG_STATUS, 32'h1, $sformatf("STATUS before command %0d, the first bad command or window", cut));
    $display("shape_error: %0d commands before the first fault, then %0d more", cut, command_count - cut);

    start_segment(cut, command_count, window_first[0][first_subblock[cut]], word_count[0], window_first[1][first_subblock[cut]], word_count[1]);
    wait_segment("shape_error");
    quiet_period(2000);
    reg_expect(REG_STATUS, 32'h3, "STATUS at the end of the case");
    check_counters("shape_error");
    reg_write(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h3, "STATUS after writing 0 to the error");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h1, "STATUS after writing 1 to the error");
  endtask

  // core resets in narrow windows, each followed by the first access and
  // the first offers as early as the block allows
  logic [31:0] rng_depth = 32'h00de_9771;

  task automatic reset_in_narrow_window(input int c_hi, inout bit done_8x16, inout bit done_8x8);
    int n;
    int position;
    int length;
    int depth;
    bit h8;
    string where;
    rng_depth = xorshift(rng_depth);
    depth = int'(rng_depth[9:0]);
    forever begin
      @(posedge core_clk);
      n = window_index(0, win_next[0]);
      position = win_next[0] - window_first[0][n];
      h8 = window_h8[0][n];
      length = window_length(window_w8[0][n], h8);
      if (win_next[0] < win_stop[0] && window_w8[0][n] && !(h8 ? done_8x8 : done_8x16) && mv_next > expect_lo &&
          position >= length / 3 + (length / 3) * depth / 1024 && position <= 2 * length / 3) break;
      if (segment_done() || win_next[0] >= win_stop[0]) begin
        fatal($sformatf("narrow_reset: no %s window left on list 0", done_8x16 ? "8x8" : done_8x8 ? "8x16" : "narrow"));
        return;
      end
    end
    #(0.3 * core_period);
    if (h8) done_8x8 = 1'b1;
    else done_8x16 = 1'b1;
    where = $sformatf("word %0d of %0d of list 0 window %0d (%s)", position, length, n, shape_name(1'b1, h8));
    reset_mid_traffic(c_hi, where);
    eager = '{default: 1'b1};
    reg_expect(REG_CONTROL, 32'h1, {"CONTROL in the first cfg_clk cycle after a core reset at ", where});
    reg_expect_masked(REG_STATUS, 32'h2, 32'h0, {"STATUS error after a core reset at ", where});
    core_cycles(20);
    if (eager[0] || eager[1] || eager[2]) fail($sformatf("narrow_reset: readies not seen after the reset at %s", where));
  endtask

  task automatic run_narrow_reset_test();
    int c_hi;
    bit done_8x16;
    bit done_8x8;
    load_case("shapes");
    if (finished) return;
    if (!framed) begin
      fatal("case shapes is not framed, so it cannot restart at a command");
      return;
    end
    c_hi = command_count;
    cycle_limit = cycle + 200000 + longint'(subblock_count) * 3000;
    clear_counter_models();
    stalls_on = 1'b1;
    start_framed_segment(0, c_hi);
    streams_on = 1'b1;
    done_8x16 = 1'b0;
    done_8x8 = 1'b0;
    reset_in_narrow_window(c_hi, done_8x16, done_8x8);
    if (!finished) reset_in_narrow_window(c_hi, done_8x16, done_8x8);
    wait_segment("narrow_reset");
    quiet_period(1000);
    reg_expect(REG_STATUS, 32'h1, "STATUS after traffic");
    check_counters("narrow_reset");
  endtask

  // Every test starts from the bench state of time zero, with the random
  // generators seeded again, so that it runs in a list exactly as alone.
  task automatic reset_bench_state();
    // ports
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    pred_ready = 1'b0;
    mv_ready = 1'b0;
    for (int l = 0; l < 2; l++) begin
      win_valid[l] = 1'b0;
      win_data[l] = '0;
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    // case data
    case_name = "";
    for (int i = 0; i < 6; i++) case_count[i] = 'x;
    for (int i = 0; i < MAX_COMMANDS; i++) begin
      cmd_mem[i] = 'x;
      command_error[i] = 1'b0;
    end
    for (int i = 0; i <= MAX_COMMANDS; i++) first_subblock[i] = 0;
    for (int i = 0; i < MAX_WORDS; i++) begin
      win0_mem[i] = 'x;
      win1_mem[i] = 'x;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      pred_file[i] = 'x;
      expected_beat[i] = 'x;
    end
    for (int i = 0; i < MAX_SKIPS; i++) skip_file[i] = 'x;
    for (int j = 0; j < MAX_SUBBLOCKS; j++) begin
      mv_file[j] = 'x;
      sb_tag[j] = 'x;
      sb_command[j] = 0;
      sb_skip[j] = 1'b0;
      sb_w8[j] = 1'b0;
      sb_h8[j] = 1'b0;
      sb_beats[j] = 0;
      sb_slots[j] = 'x;
      sb_window_mismatch[j] = 1'b0;
      expected_filled[j] = 'x;
      expected_mv[j] = 'x;
      expected_mv_filled[j] = 1'b0;
      beat_seen[j] = 'x;
      beats_seen[j] = 0;
      done_cycle[j] = 0;
    end
    command_count = 0;
    beat_count = 0;
    mv_count = 0;
    skip_count = 0;
    subblock_count = 0;
    framed = 1'b0;
    expect_error = 1'b0;
    for (int l = 0; l < 2; l++) begin
      word_count[l] = 0;
      windows_clean[l] = 0;
      stream_clean[l] = 1'b0;
      for (int j = 0; j <= MAX_SUBBLOCKS; j++) window_first[l][j] = 0;
      for (int j = 0; j < MAX_SUBBLOCKS; j++) begin
        window_w8[l][j] = 1'b0;
        window_h8[l][j] = 1'b0;
      end
    end

    // sequence and segment
    cycle = 0;
    streams_on = 1'b0;
    sink_on = 1'b0;
    stalls_on = 1'b0;
    checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    command_block_check = 1'b0;
    cmd_next = 0;
    cmd_stop = 0;
    for (int l = 0; l < 2; l++) begin
      win_next[l] = 0;
      win_stop[l] = 0;
      inject_pending[l] = 1'b0;
      inject_word[l] = '0;
      words_taken[l] = 0;
    end
    expect_lo = 0;
    expect_hi = 0;
    pred_oldest = 0;
    mv_next = 0;
    cmd_accepted = 0;
    cmd_finished = 0;
    last_progress = 0;
    clear_counter_models();

    // drivers and sinks
    rng_phase = xorshift(32'h1234_5678 ^ (seed * 32'h9E37_79B9));
    rng_cmd = xorshift(32'h0bad_cafe ^ seed);
    rng_win[0] = xorshift(32'h5eed_0001 ^ (seed << 3));
    rng_win[1] = xorshift(32'h5eed_0002 ^ (seed << 5));
    rng_pred = xorshift(32'h00c0_ffee ^ (seed << 7));
    rng_mv = xorshift(32'h0f00_d00d ^ (seed << 9));
    rng_hold = xorshift(32'h4011_d5ee ^ (seed << 11));
    rng_depth = xorshift(32'h00de_9771 ^ (seed << 13));
    cmd_level = 0;
    win_level[0] = 0;
    win_level[1] = 0;
    pred_level = 0;
    mv_level = 0;
    mv_waits_for_pred = 1'b0;
    pred_waits_for_mv = 1'b0;
    eager = '{default: 1'b0};
    pred_hold = 0;
    mv_hold = 0;
    mv_sink_hold = 1'b0;
    pred_sink_hold = 1'b0;
    long_holds = 1'b0;
    long_hold_left = 0;
    long_hold_pred = 1'b0;
    long_hold_mv = 1'b0;
    long_hold_count = '{default: 0};

    // monitors
    reset_samples = 0;
    since_reset = 1000;
    ready_seen = '{default: 1'b0};
    pred_pending = 1'b0;
    pred_pending_data = '0;
    mv_pending = 1'b0;
    mv_pending_data = '0;
    progress_limit = 40000;
    cycle_limit = 3000000;
    ack_last = 1'b0;
    cfg_reset_samples = 0;
    ack_rises = 0;
    request_rises = 0;
    acked_request = -1;

    // register access and reset tests
    rng_cfg = 32'h0cf6_0001;
    ack_wait_last = 0;
    ack_wait_max = 0;
    pulse_width = 5;
    core_edge_time = 0;
    cfg_phase = 0;
    ack_case_count = '{default: 0};
    ack_case_writes = '{default: 0};
    ack_case_short = '{default: 0};
    ack_case_early = '{default: 0};
    ack_case_missed = '{default: 0};
    ack_case_tenth = '{default: '{default: 1'b0}};

    // counter freeze
    history_counts = '{default: '{default: 0}};
    clear_freeze_model();
    serve_latency = -1;
    access_registered = 0;
    access_acknowledged = 0;
    access_mv_next = 0;
    counter_read = '{default: '0};
    counter_registered = '{default: 0};
    counter_acknowledged = '{default: 0};
    frozen_read = '{default: '0};
  endtask

  // Between two tests of a list both resets are held until core_clk and
  // cfg_clk have come back to their phase of time zero, every 1251 ns at
  // the 1 ns period, because the crossings see that phase.
  localparam longint CFG_PERIOD_PS = 5004;
  localparam longint REALIGN_LIMIT_PS = 20_000_000;

  task automatic wait_clock_realign();
    longint core_ps;
    longint divisor;
    longint remainder;
    longint other;
    longint repeat_ps;
    longint now_ps;
    longint start_ps;
    longint cfg_lag_ps;
    realtime now;

    streams_on = 1'b0;
    sink_on = 1'b0;
    stalls_on = 1'b0;
    checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    core_ps = 2 * longint'(core_period * 500.0);
    divisor = core_ps;
    other = CFG_PERIOD_PS;
    while (other != 0) begin
      remainder = divisor % other;
      divisor = other;
      other = remainder;
    end
    repeat_ps = core_ps / divisor * CFG_PERIOD_PS;
    if (repeat_ps > REALIGN_LIMIT_PS) begin
      fatal($sformatf("a %0.3f ns core_clk meets cfg_clk in the same phase only every %0d ns, too long for a test list", core_period, repeat_ps / 1000));
      return;
    end

    // The simulator truncates $realtime to whole units inside a cast.
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    start_ps = (now_ps / repeat_ps + 1) * repeat_ps;
    if (start_ps - now_ps < 100 * core_ps) start_ps += repeat_ps;
    cycle_limit = cycle + (start_ps - now_ps) / core_ps + 100;
    #((start_ps - now_ps) / 1000.0);

    // Both clocks first rise half a period after they start, core_clk at
    // time zero and cfg_clk at the offset.
    cfg_lag_ps = (CFG_PERIOD_PS - (longint'(cfg_offset * 1000.0) + CFG_PERIOD_PS / 2) % CFG_PERIOD_PS) % CFG_PERIOD_PS;
    if (longint'(($realtime - core_edge_time) * 1000.0) != core_ps / 2 ||
        longint'(($realtime - cfg_edge_time) * 1000.0) != cfg_lag_ps) begin
      fatal($sformatf("clocks not back in phase at %0.3f ns: core_clk rose %0.3f ns and cfg_clk %0.3f ns before",
                      $realtime, $realtime - core_edge_time, $realtime - cfg_edge_time));
    end
  endtask

  // Counter freeze
  //
  // The bench cannot see the core cycle that serves an access, so it
  // measures it. A read of STALL_CYCLES with a stall in every cycle returns
  // the count of its serving cycle, which gives the number of core cycles
  // from the cfg_clk edge that first samples the request to that cycle.
  // Writes are taken to be served after the same number, since the bridge
  // serves every access alike. A CONTROL write acts in the next cycle, so an
  // event in that cycle still counts after a write that sets freeze and no
  // longer counts after one that clears it.
  //
  // On that footing SUBBLOCKS and STALL_CYCLES are compared exactly in every
  // read, so a freeze that starts or ends one cycle early or late fails. The
  // pred sink is held around these writes and reads, so every cycle near
  // them stalls and no subblock completes. Frozen reads must repeat exactly
  // for all four counters, and read 0 after a clear. Only a bound is checked
  // for the rest: in the freeze test the first STALL_CYCLES value of the
  // freeze and the first one after it lie between the counts at the request
  // and at the acknowledge, BUSY_CYCLES keeps the slack of check_counters,
  // and EARLY_EXITS is at most the candidates since the last clear.

  function automatic logic [15:0] counter_address(input int counter);
    case (counter)
      0: return REG_SUBBLOCKS;
      1: return REG_STALL;
      2: return REG_BUSY;
      default: return REG_EARLY;
    endcase
  endfunction

  function automatic string counter_name(input int counter);
    case (counter)
      0: return "SUBBLOCKS";
      1: return "STALL_CYCLES";
      2: return "BUSY_CYCLES";
      default: return "EARLY_EXITS";
    endcase
  endfunction

  // subblocks from 'first' on that may take the early exit
  function automatic longint early_candidates(input int first);
    longint count;
    count = 0;
    for (int j = first; j < expect_hi; j++) begin
      if (sb_skip[j] || (expected_mv[j][14] && expected_mv[j][28:15] == 14'd0)) count++;
    end
    return count;
  endfunction

  task automatic check_history(input longint at, input string what);
    if (at < 0 || at >= cycle || cycle - at >= HISTORY - 16) fatal($sformatf("%s: core cycle %0d is outside the bench's history", what, at));
  endtask

  // The request may pass more than one cfg_clk register before it crosses,
  // and a cfg_clk period holds one more core edge wherever the phase wraps.
  // A timed request is raised only where the next four cfg_clk edges keep
  // 20 ps clear of core_clk edges without a wrap, so that its serving cycle
  // lies a fixed number of core cycles after the first of them.
  task automatic wait_clear_phase();
    longint core_ps;
    longint drift;
    longint phase;
    core_ps = 2 * longint'(core_period * 500.0);
    drift = CFG_PERIOD_PS % core_ps;
    if (3 * drift + 40 >= core_ps) begin
      fatal($sformatf("a %0.3f ns core_clk leaves no cfg_clk phase for a timed access", core_period));
      return;
    end
    forever begin
      phase = (longint'((cfg_edge_time - core_edge_time) * 1000.0) + CFG_PERIOD_PS) % core_ps;
      if (phase >= 20 && phase + 3 * drift <= core_ps - 20) break;
      cfg_edge();
    end
  endtask

  task automatic note_access_cycles();
    @(posedge cfg_req);
    @(posedge cfg_clk);
    access_registered = cycle;
    access_mv_next = mv_next;
    @(posedge cfg_ack);
    access_acknowledged = cycle;
  endtask

  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    fork
      begin
        cfg_edge();
        wait_clear_phase();
        cfg_handshake(write, address, wdata, rdata);
      end
      note_access_cycles();
    join
  endtask

  // Hold back a waiting pred beat, so that every cycle stalls, the block is
  // busy and no subblock completes until the release.
  task automatic hold_pred_sink(output bit held);
    held = 1'b0;
    if (!streams_on || pred_oldest >= expect_hi) return;
    pred_sink_hold = 1'b1;
    core_cycles(2);
    while (pred_valid !== 1'b1 && pred_oldest < expect_hi) @(posedge core_clk);
    #(0.3 * core_period);
    held = pred_valid === 1'b1;
    if (!held) pred_sink_hold = 1'b0;
  endtask

  task automatic release_pred_sink(input bit held);
    if (held) begin
      pred_sink_hold = 1'b0;
      last_progress = cycle;
    end
  endtask

  task automatic measure_serve_latency(input string what);
    logic [31:0] value;
    longint      served;
    bit          held;
    if (model_frozen) fatal($sformatf("%s: the serve latency cannot be measured while frozen", what));
    hold_pred_sink(held);
    if (!held) fatal($sformatf("%s: no pred beat to hold for the serve latency", what));
    if (finished) return;
    timed_access(1'b0, REG_STALL, 32'd0, value);
    check_history(access_registered, what);
    if (history_at(1, access_acknowledged) - history_at(1, access_registered) != access_acknowledged - access_registered) begin
      fail($sformatf("%s: a cycle without a stall while STALL_CYCLES was read", what));
    end
    served = -1;
    for (longint n = access_registered + 1; n <= access_acknowledged; n++) begin
      if (expected_count(1, n) == longint'(value)) served = n;
    end
    release_pred_sink(held);
    if (served < 0) begin
      fail($sformatf("%s: STALL_CYCLES read %0d, outside the counts %0d to %0d of its request and acknowledge", what, value,
                     expected_count(1, access_registered + 1), expected_count(1, access_acknowledged)));
      return;
    end
    if (serve_latency >= 0 && served - access_registered != serve_latency) begin
      fail($sformatf("%s: a read was served %0d core cycles after its registering cfg_clk edge, %0d before", what, served - access_registered, serve_latency));
    end
    serve_latency = int'(served - access_registered);
    $display("%s: a read is served %0d core cycles after the cfg_clk edge that registers it", what, serve_latency);
  endtask

  // The write's new value holds from core cycle 'from'.
  task automatic model_control(input longint from, input logic [31:0] value);
    longint count;
    check_history(from, "CONTROL write");
    for (int k = 0; k < 3; k++) begin
      count = history_at(k, from);
      if (model_frozen && !value[2]) count_offset[k] += count - frozen_count[k];
      if (value[2] && (!model_frozen || value[1])) frozen_count[k] = count;
      if (value[1]) count_offset[k] = count;
    end
    if (value[1]) early_first = access_mv_next;
    model_frozen = value[2];
  endtask

  // A write that starts, ends or clears a count is made with the pred sink
  // held, so that the cycle in which it acts has a stall and a busy cycle and
  // no subblock completes near it.
  task automatic control_write(input logic [31:0] value, input string what);
    logic [31:0] unused;
    bit          held;
    longint      from;
    if (serve_latency < 0) fatal($sformatf("%s: serve latency not measured", what));
    held = 1'b0;
    if (!model_frozen || !value[2] || value[1]) hold_pred_sink(held);
    timed_access(1'b1, REG_CONTROL, value, unused);
    from = access_registered + serve_latency + 2;
    if (from > access_acknowledged) begin
      fail($sformatf("%s: the write would act in core cycle %0d, after its acknowledge in cycle %0d", what, from, access_acknowledged));
    end
    model_control(from, value);
    release_pred_sink(held);
  endtask

  // The four counters, read with the pred sink held unless they are frozen.
  task automatic expect_counters(input string what);
    bit     held;
    longint served;
    longint expected;
    longint value;
    longint slack;
    held = 1'b0;
    if (!model_frozen) hold_pred_sink(held);
    for (int k = 0; k < 4; k++) begin
      timed_access(1'b0, counter_address(k), 32'd0, counter_read[k]);
      counter_registered[k] = access_registered;
      counter_acknowledged[k] = access_acknowledged;
      served = access_registered + serve_latency;
      value = longint'(counter_read[k]);
      if (!model_frozen) check_history(served, what);
      if (k < 2) begin
        expected = expected_count(k, served);
        if (value != expected) fail($sformatf("%s, %s: read %0d, expected %0d", what, counter_name(k), value, expected));
      end else if (k == 2) begin
        expected = expected_count(2, served);
        slack = 6 * model_busy_intervals + 6;
        if (value + slack < expected || value > expected + slack) begin
          fail($sformatf("%s, BUSY_CYCLES: read %0d, bench counted %0d with a slack of %0d", what, value, expected, slack));
        end
      end else if (value > early_candidates(early_first)) begin
        fail($sformatf("%s, EARLY_EXITS: read %0d, but only %0d subblocks since the last clear could take the early exit", what, value, early_candidates(early_first)));
      end
    end
    release_pred_sink(held);
    $display("%s: SUBBLOCKS %0d, STALL_CYCLES %0d, BUSY_CYCLES %0d, EARLY_EXITS %0d%s", what,
             counter_read[0], counter_read[1], counter_read[2], counter_read[3], model_frozen ? ", frozen" : "");
  endtask

  task automatic expect_same_counters(input string what);
    for (int k = 0; k < 4; k++) begin
      if (counter_read[k] !== frozen_read[k]) fail($sformatf("%s, %s: read %0d, %0d when first read frozen", what, counter_name(k), counter_read[k], frozen_read[k]));
    end
  endtask

  task automatic expect_zero_counters(input string what);
    for (int k = 0; k < 4; k++) begin
      if (counter_read[k] !== 32'd0) fail($sformatf("%s, %s: read %0d, expected 0", what, counter_name(k), counter_read[k]));
    end
  endtask

  task automatic wait_subblocks(input int count, input string what);
    int target;
    target = pred_oldest + count;
    while (pred_oldest < target && !segment_done()) @(posedge core_clk);
    #(0.3 * core_period);
    if (pred_oldest < target) fatal($sformatf("%s: the case ended before %0d more subblocks", what, count));
  endtask

  // Traffic from the first command at or after subblock 'skip', for at
  // least 'length' subblocks.
  task automatic start_freeze_case(input string name, input int skip, input int length);
    int c_lo;
    int c_hi;
    load_case(name);
    if (finished) return;
    if (!framed) fatal($sformatf("case %s is not framed, so it cannot restart at a command", name));
    c_lo = 0;
    while (c_lo < command_count && first_subblock[c_lo] < skip) c_lo++;
    c_hi = c_lo;
    while (c_hi < command_count && first_subblock[c_hi] < first_subblock[c_lo] + length) c_hi++;
    if (c_lo >= command_count) fatal($sformatf("case %s has no command at subblock %0d or later", name, skip));
    cycle_limit = cycle + 300000 + longint'(first_subblock[c_hi] - first_subblock[c_lo]) * 3000;
    reg_expect(REG_ID, ID_VALUE, "ID, revision 3");
    clear_counter_models();
    stalls_on = 1'b1;
    start_framed_segment(c_lo, c_hi);
    clear_freeze_model();
    streams_on = 1'b1;
  endtask

  // The freeze holds through traffic, and the counts on both sides of it
  // match the bench's.
  task automatic run_freeze_test();
    longint lowest;
    longint highest;
    longint clear_registered;
    longint clear_acknowledged;
    // Subblocks 40 to 80 of the random case hold a run of early exits.
    start_freeze_case("random", 40, 40);
    if (finished) return;
    wait_subblocks(4, "freeze");
    measure_serve_latency("freeze");

    control_write(CONTROL_ENABLE | CONTROL_FREEZE, "freeze set");
    lowest = history_at(1, access_registered + 1) - count_offset[1];
    highest = history_at(1, access_acknowledged) - count_offset[1];
    reg_expect(REG_CONTROL, 32'h5, "CONTROL with freeze set");
    expect_counters("freeze, first read");
    frozen_read = counter_read;
    if (longint'(counter_read[1]) < lowest || longint'(counter_read[1]) > highest) begin
      fail($sformatf("freeze: STALL_CYCLES frozen at %0d, outside the counts %0d to %0d between the write's request and acknowledge", counter_read[1], lowest, highest));
    end
    if (counter_read[0] == 32'd0) fail("freeze: no subblock counted before the freeze");
    expect_counters("freeze, second read");
    expect_same_counters("freeze, second read");

    // traffic goes on and is not counted
    wait_subblocks(8, "freeze");
    reg_expect_masked(REG_STATUS, 32'h1, 32'h0, "STATUS idle bit in traffic while frozen");
    expect_counters("freeze, eight subblocks later");
    expect_same_counters("freeze, eight subblocks later");

    control_write(CONTROL_ENABLE, "freeze cleared");
    clear_registered = access_registered;
    clear_acknowledged = access_acknowledged;
    reg_expect(REG_CONTROL, 32'h1, "CONTROL with freeze cleared");
    expect_counters("freeze, after the freeze");
    lowest = longint'(frozen_read[1]) + history_at(1, counter_registered[1] + 1) - history_at(1, clear_acknowledged);
    highest = longint'(frozen_read[1]) + history_at(1, counter_acknowledged[1]) - history_at(1, clear_registered + 1);
    if (longint'(counter_read[1]) < lowest || longint'(counter_read[1]) > highest) begin
      fail($sformatf("freeze: STALL_CYCLES read %0d after the freeze, outside %0d to %0d from the requests and acknowledges", counter_read[1], lowest, highest));
    end
    measure_serve_latency("freeze, after the freeze");
    if (count_offset[0] == 0 || count_offset[1] == 0) fail("freeze: no subblock or stall fell in the freeze");

    wait_segment("freeze");
    quiet_period(1000);
    reg_expect(REG_STATUS, 32'h1, "STATUS after traffic");
    expect_counters("freeze, at the end");
    $display("freeze: %0d subblocks, %0d stall cycles and %0d busy cycles fell in the freeze", count_offset[0], count_offset[1], count_offset[2]);
  endtask

  // Counter clear while frozen and together with freeze, enable and the
  // error bit while frozen.
  task automatic run_freeze_clear_test();
    start_freeze_case("sadband_narrow", 0, MAX_SUBBLOCKS);
    if (finished) return;
    wait_subblocks(3, "freeze_clear");
    measure_serve_latency("freeze_clear");

    control_write(CONTROL_ENABLE | CONTROL_FREEZE, "freeze set");
    expect_counters("freeze_clear, frozen");
    if (counter_read[0] == 32'd0 || counter_read[1] == 32'd0) fail("freeze_clear: counters still 0 before the clear");
    wait_subblocks(2, "freeze_clear");
    control_write(CONTROL_ENABLE | CONTROL_CLEAR | CONTROL_FREEZE, "counter clear while frozen");
    reg_expect(REG_CONTROL, 32'h5, "CONTROL after a counter clear while frozen");
    expect_counters("freeze_clear, cleared while frozen");
    expect_zero_counters("freeze_clear, cleared while frozen");
    wait_subblocks(2, "freeze_clear");
    expect_counters("freeze_clear, cleared while frozen, two subblocks later");
    expect_zero_counters("freeze_clear, cleared while frozen, two subblocks later");

    control_write(CONTROL_ENABLE, "freeze cleared");
    wait_subblocks(2, "freeze_clear");
    expect_counters("freeze_clear, counting from 0");
    if (counter_read[0] == 32'd0) fail("freeze_clear: SUBBLOCKS did not count after the freeze");

    control_write(CONTROL_ENABLE | CONTROL_CLEAR | CONTROL_FREEZE, "freeze and counter clear in one write");
    reg_expect(REG_CONTROL, 32'h5, "CONTROL after a write of freeze and counter clear");
    expect_counters("freeze_clear, freeze and clear together");
    expect_zero_counters("freeze_clear, freeze and clear together");
    wait_subblocks(2, "freeze_clear");
    expect_counters("freeze_clear, freeze and clear together, two subblocks later");
    expect_zero_counters("freeze_clear, freeze and clear together, two subblocks later");

    // Enable at 0 holds commands back while frozen. No command may be taken
    // once the acknowledge of the write has risen.
    if (cmd_next >= cmd_stop) fatal("freeze_clear: no command left to hold back");
    fork
      reg_write(REG_CONTROL, CONTROL_FREEZE);
      begin
        @(posedge cfg_ack);
        command_block_check = 1'b1;
      end
    join
    reg_expect(REG_CONTROL, 32'h4, "CONTROL with enable 0 and freeze 1");
    core_cycles(1500);
    command_block_check = 1'b0;
    expect_counters("freeze_clear, enable 0 while frozen");
    expect_zero_counters("freeze_clear, enable 0 while frozen");
    reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FREEZE);
    reg_expect(REG_CONTROL, 32'h5, "CONTROL with enable set again while frozen");

    control_write(CONTROL_ENABLE, "freeze cleared");
    wait_segment("freeze_clear");
    quiet_period(1000);
    reg_expect(REG_STATUS, 32'h1, "STATUS after traffic");
    expect_counters("freeze_clear, at the end");

    // the error bit is set and cleared as usual while frozen
    control_write(CONTROL_ENABLE | CONTROL_FREEZE, "freeze set at idle");
    expect_counters("freeze_clear, frozen at idle");
    frozen_read = counter_read;
    inject_word[1] = {4'h0, 60'h0AB_CDEF_0123_4567};
    inject_pending[1] = 1'b1;
    core_cycles(40);
    if (inject_pending[1]) fail("freeze_clear: window 1 did not take the unflagged word");
    reg_expect(REG_STATUS, 32'h3, "STATUS after an unflagged word while frozen");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h1, "STATUS after clearing the error while frozen");
    expect_counters("freeze_clear, frozen at idle after the error");
    expect_same_counters("freeze_clear, frozen at idle after the error");
    control_write(CONTROL_ENABLE, "freeze cleared at idle");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL after clearing freeze at idle");
  endtask

  // configuration reset two edges into a read of STALL_CYCLES
  task automatic cfg_reset_in_read(input int length);
    cfg_edge();
    if (cfg_ack !== 1'b0) fatal($sformatf("cfg_ack %b before a new request", cfg_ack));
    cfg_addr = REG_STALL;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    repeat (2) cfg_edge();
    #0.6;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (length) @(posedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;
  endtask

  // A CONTROL write followed by a configuration reset 0.6 ns after the
  // requester drops its request on seeing cfg_ack. The write was served, so
  // it must have taken effect.
  task automatic cfg_reset_after_write(input logic [31:0] value, input int length, input string what);
    bit held;
    hold_pred_sink(held);
    fork
      begin
        cfg_edge();
        wait_clear_phase();
        if (cfg_ack !== 1'b0) fatal($sformatf("cfg_ack %b before a new request", cfg_ack));
        cfg_addr = REG_CONTROL;
        cfg_we = 1'b1;
        cfg_wdata = value;
        cfg_req = 1'b1;
        wait_ack(1'b1, what);
        cfg_req = 1'b0;
        #0.6;
        cfg_rst_n = 1'b0;
        repeat (length) @(posedge cfg_clk);
        #1.1;
        cfg_rst_n = 1'b1;
      end
      note_access_cycles();
    join
    model_control(access_registered + serve_latency + 2, value);
    release_pred_sink(held);
  endtask

  // Each reset alone during a freeze, with the first access in the first
  // cfg_clk cycle after it.
  task automatic run_freeze_reset_test();
    start_freeze_case("sadband", 0, MAX_SUBBLOCKS);
    if (finished) return;
    wait_subblocks(3, "freeze_reset");
    measure_serve_latency("freeze_reset");
    control_write(CONTROL_ENABLE | CONTROL_FREEZE, "freeze set");
    expect_counters("freeze_reset, frozen");
    frozen_read = counter_read;

    // configuration resets keep freeze and the frozen counts
    cfg_reset_in_read(2);
    reg_expect(REG_CONTROL, 32'h5, "CONTROL in the first cfg_clk cycle after a configuration reset while frozen");
    wait_subblocks(2, "freeze_reset");
    expect_counters("freeze_reset, after a configuration reset");
    expect_same_counters("freeze_reset, after a configuration reset");

    cfg_reset_after_write(CONTROL_ENABLE, 2, "freeze_reset, write clearing freeze");
    reg_expect(REG_CONTROL, 32'h1, "CONTROL in the first cfg_clk cycle after a configuration reset that followed a write clearing freeze");
    wait_subblocks(1, "freeze_reset");
    expect_counters("freeze_reset, counting after the configuration reset");
    cfg_reset_after_write(CONTROL_ENABLE | CONTROL_FREEZE, 6, "freeze_reset, write setting freeze");
    reg_expect(REG_CONTROL, 32'h5, "CONTROL in the first cfg_clk cycle after a configuration reset that followed a write setting freeze");
    expect_counters("freeze_reset, frozen before a configuration reset");
    frozen_read = counter_read;
    wait_subblocks(2, "freeze_reset");
    expect_counters("freeze_reset, frozen through a configuration reset");
    expect_same_counters("freeze_reset, frozen through a configuration reset");

    // A core reset clears freeze and the counters. The streams pause
    // through it, so the counters must read 0 until traffic resumes.
    streams_on = 1'b0;
    reset_mid_traffic(command_count, "freeze_reset, frozen");
    clear_freeze_model();
    wait (core_rst_n === 1'b1);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL in the first cfg_clk cycle after a core reset while frozen");
    expect_counters("freeze_reset, after a core reset");
    expect_zero_counters("freeze_reset, after a core reset");
    streams_on = 1'b1;
    wait_subblocks(2, "freeze_reset");
    expect_counters("freeze_reset, counting after the core reset");
    if (counter_read[0] == 32'd0) fail("freeze_reset: SUBBLOCKS did not count after the core reset");

    // A freeze write raised inside a core reset is served after it, and with
    // no traffic yet the counters freeze at 0.
    streams_on = 1'b0;
    fork
      reset_mid_traffic(command_count, "freeze_reset, freeze write pending");
      begin
        wait (core_rst_n === 1'b0);
        fork
          reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FREEZE);
          begin
            @(posedge cfg_req);
            if (core_rst_n !== 1'b0) fail("freeze_reset: the freeze write was raised after the core reset ended");
          end
        join
      end
    join
    clear_freeze_model();
    model_control(cycle - 1, CONTROL_ENABLE | CONTROL_FREEZE);
    reg_expect(REG_CONTROL, 32'h5, "CONTROL after a freeze write raised during a core reset");
    expect_counters("freeze_reset, frozen from the core reset");
    expect_zero_counters("freeze_reset, frozen from the core reset");
    streams_on = 1'b1;
    wait_subblocks(2, "freeze_reset");
    expect_counters("freeze_reset, frozen from the core reset, two subblocks later");
    expect_zero_counters("freeze_reset, frozen from the core reset, two subblocks later");

    control_write(CONTROL_ENABLE, "freeze cleared");
    wait_segment("freeze_reset");
    quiet_period(1000);
    reg_expect(REG_STATUS, 32'h1, "STATUS after traffic");
    expect_counters("freeze_reset, at the end");
  endtask

  // test selection
  string test_name;

  function automatic bit known_test(input string name);
    case (name)
      "workload", "random", "hpel", "border", "sadband", "extremes", "misframe", "regs", "core_reset", "cfg_reset",
      "workload_16x8", "workload_8x16", "workload_8x8", "shapes", "border_narrow", "sadband_narrow", "slot_reuse",
      "shape_error", "small_after_refined", "narrow_reset", "freeze", "freeze_clear", "freeze_reset": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic split_test_list(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == 8'h2C) begin
        test_list.push_back(i > first ? list.substr(first, i - 1) : "");
        first = i + 1;
      end
    end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload", "workload_16x8", "workload_8x16", "workload_8x8": run_data_test(name, 1'b0, 1'b1);
      "random", "hpel", "border", "sadband", "extremes", "misframe": run_data_test(name, 1'b1, 1'b0);
      "shapes", "border_narrow", "sadband_narrow", "slot_reuse": run_data_test(name, 1'b1, 1'b0);
      "small_after_refined": begin
        long_holds = 1'b1;
        run_data_test(name, 1'b1, 1'b0);
      end
      "shape_error": run_shape_error_test();
      "narrow_reset": run_narrow_reset_test();
      "regs": run_regs_test();
      "core_reset": run_core_reset_test();
      "cfg_reset": run_cfg_reset_test();
      "freeze": run_freeze_test();
      "freeze_clear": run_freeze_clear_test();
      "freeze_reset": run_freeze_reset_test();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // +test takes one name or a comma-separated list, run in order
  int errors_before;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 32'd1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
    split_test_list(test_name);
    foreach (test_list[i]) begin
      if (!known_test(test_list[i])) fail($sformatf("unknown test '%s' in +test=%s", test_list[i], test_name));
    end
    if (error_count > 0) finish_bench();
    if (test_list.size() > 1 && !finished) $display("test list of %0d: %s", test_list.size(), test_name);

    foreach (test_list[i]) begin
      if (finished) break;
      if (i > 0) wait_clock_realign();
      if (finished) break;
      test_start = $realtime;
      errors_before = error_count;
      reset_bench_state();
      $display("test %s, seed %0d, core_clk period %0.3f ns", test_list[i], seed, core_period);
      power_on_reset();
      run_test(test_list[i]);
      if (finished) break;
      if (long_holds) $display("long holds: %0d free, %0d on pred, %0d on mv, %0d on both", long_hold_count[0], long_hold_count[1], long_hold_count[2], long_hold_count[3]);
      $display("register accesses: longest acknowledge %0d cfg_clk cycles, %0d acknowledges", ack_wait_max, ack_rises);
      if (test_list.size() > 1) $display("result of %s: %0d errors", test_list[i], error_count - errors_before);
    end
    finish_bench();
  end

endmodule

// Four-state reset check: no control output is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CORE_CYCLES = 20;
  localparam int IDLE_CYCLES = 300;
  localparam int BURST_SUBBLOCKS = 3;
  localparam int WINDOW_WORDS = 135;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_WORDS = 4096 * WINDOW_WORDS;
  localparam int MAX_SUBBLOCKS = 4096;
  localparam int BURST_CYCLES = 6000;

  // The ports settle within 4 cycles of a reset, and the units see the
  // synchronized reset after 3, so both checks start at the sixth edge.
  localparam int SETTLE_EDGES = 6;

  // one gate per unit with an idle state
  localparam int CLOCK_GATES = 8;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_SUBBLOCKS = 16'h000C;
  localparam logic [15:0] REG_BUSY = 16'h0010;
  localparam logic [15:0] REG_STALL = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h574D_0001;

  // clocks and resets, asserted from time 0
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial forever #0.5 core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Data inputs stay unknown while their valid is low.
  logic         cmd_valid = 1'b0;
  logic [95:0]  cmd_data = 'x;
  logic         win0_valid = 1'b0;
  logic [63:0]  win0_data = 'x;
  logic         win1_valid = 1'b0;
  logic [63:0]  win1_data = 'x;
  logic         pred_ready = 1'b1;
  logic         mv_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'bx;
  logic [15:0]  cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  wire          cmd_ready;
  wire          win0_ready;
  wire          win1_ready;
  wire          pred_valid;
  wire  [63:0]  pred_data;
  wire          mv_valid;
  wire  [31:0]  mv_data;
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
    .win0_valid (win0_valid),
    .win0_data  (win0_data),
    .win0_ready (win0_ready),
    .win1_valid (win1_valid),
    .win1_data  (win1_data),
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

  // error count
  int errors = 0;
  int gate_checkers = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("XCHECK FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // reset phase tracking, in edges of each clock since its reset pin last moved
  int  core_edges = 0;
  int  cfg_edges = 0;
  bit  core_in_reset = 1'b1;
  bit  cfg_in_reset = 1'b1;
  bit  core_reset_settled = 1'b0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    core_reset_settled <= core_in_reset && (core_edges + 1 >= SETTLE_EDGES);
  end

  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  // core outputs, sampled between edges
  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      if ($isunknown({cmd_ready, win0_ready, win1_ready, pred_valid, mv_valid}))
        fail($sformatf("unknown control output: cmd_ready %b win0_ready %b win1_ready %b pred_valid %b mv_valid %b",
                       cmd_ready, win0_ready, win1_ready, pred_valid, mv_valid));
      if (pred_valid === 1'b1 && $isunknown(pred_data))
        fail($sformatf("pred_data %h unknown while pred_valid is high", pred_data));
      if (mv_valid === 1'b1 && $isunknown(mv_data))
        fail($sformatf("mv_data %h unknown while mv_valid is high", mv_data));
      if (core_in_reset && (cmd_ready | win0_ready | win1_ready | pred_valid | mv_valid) !== 1'b0)
        fail("a ready or valid output is high during the core reset");
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges >= SETTLE_EDGES) begin
      if ($isunknown(cfg_ack)) fail("cfg_ack unknown");
      if (cfg_in_reset && cfg_ack !== 1'b0) fail("cfg_ack high during the configuration reset");
    end
  end

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_edges = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  // register port, four-phase
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int wait_cycles;
    @(negedge cfg_clk);
    cfg_addr = address;
    cfg_we = write;
    cfg_wdata = write ? data : 'x;
    cfg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (cfg_ack !== 1'b1 && wait_cycles < 40);
    if (cfg_ack !== 1'b1) fail($sformatf("no cfg_ack for address %h", address));
    read_data = cfg_rdata;
    if (!write && $isunknown(cfg_rdata)) fail($sformatf("cfg_rdata %h unknown while cfg_ack is high", cfg_rdata));
    cfg_req = 1'b0;
    cfg_addr = 'x;
    cfg_we = 1'bx;
    cfg_wdata = 'x;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (cfg_ack !== 1'b0 && wait_cycles < 40);
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack stuck high after address %h", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    register_access(1'b0, address, 'x, data);
    if (data !== value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  // burst traffic from a generated case: the first small CUs and their windows
  logic [31:0] case_count [0:5];
  logic [95:0] cmd_mem [0:MAX_COMMANDS-1];
  logic [63:0] win0_mem [0:MAX_WORDS-1];
  logic [63:0] win1_mem [0:MAX_WORDS-1];
  logic [63:0] pred_mem [0:MAX_SUBBLOCKS*64-1];
  logic [31:0] mv_mem [0:MAX_SUBBLOCKS-1];

  int          burst_commands [$];
  int          burst_first [$];
  int          burst_count [$];
  logic [63:0] expected_pred [logic [19:0]];
  logic [31:0] expected_mv [$];
  int          pred_seen = 0;
  int          mv_seen = 0;
  int          burst_subblocks = 0;

  task automatic load_burst(input string folder);
    int subblock;
    int size;
    for (int i = 0; i < 6; i++) case_count[i] = 'x;
    $readmemh({folder, "/count.hex"}, case_count, 0, 5);
    if ($isunknown(case_count[4])) $fatal(1, "cannot read %s/count.hex", folder);
    cmd_mem[case_count[0] - 1] = 'x;
    $readmemh({folder, "/cmd.hex"}, cmd_mem, 0, case_count[0] - 1);
    win0_mem[case_count[1] - 1] = 'x;
    $readmemh({folder, "/win0.hex"}, win0_mem, 0, case_count[1] - 1);
    win1_mem[case_count[2] - 1] = 'x;
    $readmemh({folder, "/win1.hex"}, win1_mem, 0, case_count[2] - 1);
    pred_mem[case_count[3] - 1] = 'x;
    $readmemh({folder, "/pred.hex"}, pred_mem, 0, case_count[3] - 1);
    mv_mem[case_count[4] - 1] = 'x;
    $readmemh({folder, "/mv.hex"}, mv_mem, 0, case_count[4] - 1);
    if ($isunknown({cmd_mem[case_count[0] - 1], win0_mem[case_count[1] - 1], win1_mem[case_count[2] - 1],
                    pred_mem[case_count[3] - 1], mv_mem[case_count[4] - 1]}))
      $fatal(1, "a file of %s is shorter than its count.hex says", folder);
    if (case_count[5] != 0 || case_count[3] != 64 * case_count[4] || case_count[1] != WINDOW_WORDS * case_count[4])
      $fatal(1, "%s must be a case without skipped subblocks or misframed windows", folder);

    // Pick CUs of at most BURST_SUBBLOCKS subblocks until the burst is full.
    subblock = 0;
    for (int c = 0; c < case_count[0]; c++) begin
      size = (1 << cmd_mem[c][73:72]) * (1 << cmd_mem[c][75:74]);
      if (burst_subblocks + size <= BURST_SUBBLOCKS) begin
        burst_commands.push_back(c);
        burst_first.push_back(subblock);
        burst_count.push_back(size);
        burst_subblocks += size;
        for (int s = subblock; s < subblock + size; s++) begin
          expected_mv.push_back(mv_mem[s]);
          for (int beat = 0; beat < 64; beat++) expected_pred[pred_mem[64 * s + beat][59:40]] = pred_mem[64 * s + beat];
        end
      end
      subblock += size;
    end
    if (burst_subblocks == 0) $fatal(1, "%s holds no CU of %0d subblocks or fewer", folder, BURST_SUBBLOCKS);
  endtask

  task automatic send_commands();
    foreach (burst_commands[i]) begin
      @(negedge core_clk);
      cmd_valid = 1'b1;
      cmd_data = cmd_mem[burst_commands[i]];
      do @(posedge core_clk); while (cmd_ready !== 1'b1);
      @(negedge core_clk);
      cmd_valid = 1'b0;
      cmd_data = 'x;
    end
  endtask

  task automatic send_windows(input int list);
    foreach (burst_first[i]) begin
      for (int word = WINDOW_WORDS * burst_first[i]; word < WINDOW_WORDS * (burst_first[i] + burst_count[i]); word++) begin
        @(negedge core_clk);
        if (list == 0) begin
          win0_valid = 1'b1;
          win0_data = win0_mem[word];
          do @(posedge core_clk); while (win0_ready !== 1'b1);
        end else begin
          win1_valid = 1'b1;
          win1_data = win1_mem[word];
          do @(posedge core_clk); while (win1_ready !== 1'b1);
        end
      end
    end
    @(negedge core_clk);
    if (list == 0) begin
      win0_valid = 1'b0;
      win0_data = 'x;
    end else begin
      win1_valid = 1'b0;
      win1_data = 'x;
    end
  endtask

  // south side with random stalls, beats compared by tag
  bit burst_running = 1'b0;

  always @(posedge core_clk) begin
    if (burst_running) begin
      if (pred_valid === 1'b1 && pred_ready === 1'b1) begin
        if (!expected_pred.exists(pred_data[59:40])) fail($sformatf("pred beat %h has no expected beat", pred_data));
        else if (pred_data !== expected_pred[pred_data[59:40]])
          fail($sformatf("pred beat %h, expected %h", pred_data, expected_pred[pred_data[59:40]]));
        pred_seen++;
      end
      if (mv_valid === 1'b1 && mv_ready === 1'b1) begin
        if (mv_seen >= expected_mv.size()) fail($sformatf("extra mv beat %h", mv_data));
        else if (mv_data !== expected_mv[mv_seen]) fail($sformatf("mv beat %h, expected %h", mv_data, expected_mv[mv_seen]));
        mv_seen++;
      end
    end
  end

  always @(negedge core_clk) begin
    if (burst_running) begin
      pred_ready = ($urandom % 4) != 0;
      mv_ready = ($urandom % 4) != 0;
    end else begin
      pred_ready = 1'b1;
      mv_ready = 1'b1;
    end
  end

  // run
  string case_folder;
  int    burst_cycles;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "tests/cases/workload";
    load_burst(case_folder);
    #0.1;
    if (gate_checkers != CLOCK_GATES) fail($sformatf("%0d clock gates carry the reset checker, expected %0d", gate_checkers, CLOCK_GATES));
    $display("burst: %0d CUs, %0d subblocks from %s", burst_commands.size(), burst_subblocks, case_folder);

    // both resets from X, both clocks running
    fork
      begin
        repeat (RESET_CORE_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_in_reset = 1'b0;
      end
      begin
        repeat (RESET_CORE_CYCLES / 5 + 2) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        cfg_in_reset = 1'b0;
      end
    join
    repeat (IDLE_CYCLES) @(negedge core_clk);
    if ({cmd_ready, win0_ready, win1_ready} !== 3'b111) fail("ready outputs not high after the reset");
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_STATUS, 32'h1);

    // short traffic burst
    burst_running = 1'b1;
    fork
      send_commands();
      send_windows(0);
      send_windows(1);
    join
    burst_cycles = 0;
    while ((pred_seen < 64 * burst_subblocks || mv_seen < burst_subblocks) && burst_cycles < BURST_CYCLES) begin
      @(negedge core_clk);
      burst_cycles++;
    end
    repeat (20) @(negedge core_clk);
    burst_running = 1'b0;
    if (pred_seen != 64 * burst_subblocks) fail($sformatf("%0d pred beats, expected %0d", pred_seen, 64 * burst_subblocks));
    if (mv_seen != burst_subblocks) fail($sformatf("%0d mv beats, expected %0d", mv_seen, burst_subblocks));
    repeat (50) @(negedge core_clk);
    expect_register(REG_STATUS, 32'h1);
    expect_register(REG_SUBBLOCKS, burst_subblocks);

    // A core reset while idle must clear the counters behind their closed clock gate.
    core_reset(10);
    repeat (2) @(negedge core_clk);
    expect_register(REG_SUBBLOCKS, 32'h0);
    expect_register(REG_BUSY, 32'h0);
    expect_register(REG_STALL, 32'h0);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    if (errors != 0) $error("XCHECK FAIL: %0d errors", errors);
    else $display("XCHECK PASS: outputs known after reset, %0d subblocks of traffic, %0d pred and %0d mv beats matched",
                  burst_subblocks, pred_seen, mv_seen);
    $finish;
  end

  initial begin
    #50us;
    $error("XCHECK FAIL: time-out");
    $finish;
  end

endmodule

// Every clock gate of the core domain must pass the clock while the core reset
// is held, or the flops behind it keep their value through the reset.
module gate_reset_check (
  input clock,
  input enable
);

  bit reported = 1'b0;

  initial xcheck_tb.gate_checkers++;

  // one report per gate and reset
  always @(posedge clock) begin
    if (!xcheck_tb.core_reset_settled) begin
      reported <= 1'b0;
    end else if (enable !== 1'b1 && !reported) begin
      xcheck_tb.fail($sformatf("clock gate %m has enable %b during the core reset", enable));
      reported <= 1'b1;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_reset_check u_gate_reset_check (
  .clock  (CLK),
  .enable (ENA)
);

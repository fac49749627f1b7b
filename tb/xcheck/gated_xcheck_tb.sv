// Four-state reset check of the gated design: no control output is unknown
// after reset. This is the locked bench of release 1.1 with the clock gate
// rules of release 1.3 (macro port gates and register gates); only the gate
// count and the gate checker differ from it. Release 1.4 reads ID revision 3
// and keeps write data bit 2 for the freeze bit.
`timescale 1ns/1ps

// groups of registers without a reset
package xcheck_groups;
  typedef enum int {
    RESET_COPIES, SYNCHRONIZERS, MACRO_ENABLES, MACRO_PINS, MACRO_READ_DATA,
    WINDOW_READ_DATA, REQUEST_FIELDS, CORE_SIDE, GROUPS
  } group_t;
endpackage

module xcheck_tb;

  import xcheck_groups::*;

  localparam int RESET_CORE_CYCLES = 30;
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

  // One gate per unit with an idle state and the register gates, which open
  // on the reset, and the memory gates, which stay closed through it: two
  // macro port gates and three pin and read data gates in each wrapper. The
  // memory gates clock only groups without a reset, and their enables come
  // from registers that reset.
  localparam int UNIT_GATES = 8;
  localparam int REGISTER_GATES = 19;
  localparam int MEMORY_GATES = 8 * 5;
  localparam int CLOCK_GATES = UNIT_GATES + REGISTER_GATES + MEMORY_GATES;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_SUBBLOCKS = 16'h000C;
  localparam logic [15:0] REG_BUSY = 16'h0010;
  localparam logic [15:0] REG_STALL = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h574D_0003;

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
  int memory_gate_checkers = 0;

  // A netlist with an unknown output fails on every cycle and would run into
  // the time-out at gate level, so the run ends after 100 errors.
  task automatic fail(input string message, input bit always_print = 1'b0);
    errors++;
    if (errors <= 20 || always_print) $display("XCHECK FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == 100) begin
      $error("XCHECK FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // Registers without a reset. The netlists lack the bits that synthesis
  // removed as unused (bits 60 to 63 of the window banks' read data and 29
  // bits of the register write data).
  string group_name [GROUPS] = '{"reset copies", "synchronizers", "macro enables", "macro address and data",
                                 "macro read data", "window read data", "register request fields",
                                 "register core side"};
`ifdef GATE_LEVEL
  int    expected_bits [GROUPS] = '{16, 8, 24, 624, 488, 360, 20, 37};
`else
  int    expected_bits [GROUPS] = '{16, 8, 24, 624, 512, 360, 49, 37};
`endif
  int    group_bits [GROUPS];
  int    group_unknown [2][GROUPS];
  int    other_flops = 0;
  int    other_unknown [2];
  int    probes = 0;
  int    probes_sampled = 0;
  int    sample = 0;
  event  sample_state;

  // glob match with * and ?, as in the names of the flattened netlists
  function automatic bit name_matches(string pattern, string name);
    int p = 0;
    int n = 0;
    int star = -1;
    int resume = 0;
    while (n < name.len()) begin
      if (p < pattern.len() && (pattern[p] == "?" || pattern[p] == name[n])) begin
        p++;
        n++;
      end else if (p < pattern.len() && pattern[p] == "*") begin
        star = p++;
        resume = n;
      end else if (star >= 0) begin
        p = star + 1;
        n = ++resume;
      end else begin
        return 1'b0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*") p++;
    return p == pattern.len();
  endfunction

  function automatic bit is_memory_gate(string name);
    return name_matches("*bank?.u_read_gate.*", name) || name_matches("*bank?.u_write_gate.*", name)
        || name_matches("*bank?.u_read_input_gate.*", name) || name_matches("*bank?.u_write_input_gate.*", name)
        || name_matches("*bank?.u_read_data_gate.*", name);
  endfunction

  // Synthesis names a flop after its register and the flat hierarchy
  // (g_win_bank[0].u_bank0.we_q$_DFF_P_), and the layout keeps the names.
  function automatic int group_of(string name);
    if (name_matches("*rst_n_q$_*", name)) return RESET_COPIES;
    if (name_matches("*_sync.u_stage?.*", name)) return SYNCHRONIZERS;
    if (name_matches("*bank?.we_q$_*", name) || name_matches("*bank?.re_q$_*", name)
        || name_matches("*bank?.read_valid_q$_*", name)) return MACRO_ENABLES;
    if (name_matches("*bank?.waddr_q[*", name) || name_matches("*bank?.wdata_q[*", name)
        || name_matches("*bank?.raddr_q[*", name)) return MACRO_PINS;
    if (name_matches("*bank?.rdata[*", name)) return MACRO_READ_DATA;
    if (name_matches("*u_win_read?.rd_data[*", name)) return WINDOW_READ_DATA;
    if (name_matches("*u_cfg_bridge.hold_*", name)) return REQUEST_FIELDS;
    if (name_matches("*u_cfg_bridge.served$_*", name) || name_matches("*u_cfg_bridge.acc_valid$_*", name)
        || name_matches("*u_cfg_bridge.capture$_*", name) || name_matches("*u_cfg_bridge.captured$_*", name)
        || name_matches("*u_cfg_bridge.core_ack$_*", name) || name_matches("*u_cfg_bridge.core_rdata[*", name))
      return CORE_SIDE;
    return -1;
  endfunction

  function automatic void add_probe(input int group, input int width);
    probes++;
    if (group >= 0) group_bits[group] += width;
    else other_flops += width;
  endfunction

  // Sample 0 is taken in the last cycle of both resets and sample 1 after
  // the idle stretch. Outside the groups, only sample 1 may find unknown
  // flops, which then hold data taken from the unknown inputs.
  task automatic count_unknown(input int group, input int unknown, input string name);
    probes_sampled++;
    if (group >= 0) begin
      group_unknown[sample][group] += unknown;
    end else begin
      if (sample == 0 && unknown != 0 && other_unknown[0] < 5)
        fail($sformatf("flop %s is unknown in reset and is not in a group without reset", name));
      other_unknown[sample] += unknown;
    end
  endtask

  task automatic check_probes();
    int flops;
`ifdef GATE_LEVEL
    if (!$value$plusargs("flops=%d", flops)) $fatal(1, "XCHECK FAIL: +flops=N, the sequential cells of the netlist, is missing");
    if (probes != flops) fail($sformatf("%0d of the %0d sequential cells carry a state probe", probes, flops));
`endif
    foreach (group_name[group])
      if (group_bits[group] != expected_bits[group])
        fail($sformatf("%0d bits found in group %s, expected %0d", group_bits[group], group_name[group],
                       expected_bits[group]));
  endtask

  task automatic sample_unknown(input int index);
    sample = index;
    probes_sampled = 0;
    -> sample_state;
    wait (probes_sampled == probes);
    if (index == 0 && other_unknown[0] != 0)
      fail($sformatf("%0d %s outside the groups without reset %s unknown in reset", other_unknown[0],
                     other_unknown[0] == 1 ? "flop" : "flops", other_unknown[0] == 1 ? "is" : "are"), 1'b1);
  endtask

  function automatic string padded(input string text);
    string result = text;
    while (result.len() < 26) result = {result, " "};
    return result;
  endfunction

  // unknown bits in reset and after it, by group
  task automatic report_unknown();
    $display("%s %6s %9s %12s", padded("group without reset"), "bits", "in reset", "after reset");
    foreach (group_name[group])
      $display("%s %6d %9d %12d", padded(group_name[group]), group_bits[group], group_unknown[0][group],
               group_unknown[1][group]);
`ifdef GATE_LEVEL
    $display("%s %6d %9d %12d", padded("other flops"), other_flops, other_unknown[0], other_unknown[1]);
`endif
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
    if (memory_gate_checkers != MEMORY_GATES) fail($sformatf("%0d memory gates carry the reset checker, expected %0d", memory_gate_checkers, MEMORY_GATES));
    check_probes();
    $display("burst: %0d CUs, %0d subblocks from %s", burst_commands.size(), burst_subblocks, case_folder);

    // both resets from X, both clocks running
    fork
      begin
        repeat (RESET_CORE_CYCLES) @(negedge core_clk);
        sample_unknown(0);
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
    sample_unknown(1);
    report_unknown();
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

// Every unit and register clock gate of the core domain must pass the clock
// while the core reset is held, or the flops behind it keep their value
// through the reset. A memory gate must be closed instead, so that no macro
// or unreset pin register sees an edge with unknown inputs.
module gate_reset_check (
  input clock,
  input enable
);

  bit reported = 1'b0;
  bit memory_gate;
  logic expected;

  initial begin
    xcheck_tb.gate_checkers++;
    memory_gate = xcheck_tb.is_memory_gate($sformatf("%m"));
    if (memory_gate) xcheck_tb.memory_gate_checkers++;
    expected = memory_gate ? 1'b0 : 1'b1;
  end

  // one report per gate and reset
  always @(posedge clock) begin
    if (!xcheck_tb.core_reset_settled) begin
      reported <= 1'b0;
    end else if (enable !== expected && !reported) begin
      xcheck_tb.fail($sformatf("clock gate %m has enable %b during the core reset", enable));
      reported <= 1'b1;
    end
  end

endmodule

// State of one register or flop. A probe with no group takes the group
// from its own instance name.
module state_probe #(
  parameter int GROUP = -1,
  parameter int WIDTH = 1
) (
  input [WIDTH-1:0] state
);

  int group;

  initial begin
    group = (GROUP >= 0) ? GROUP : xcheck_tb.group_of($sformatf("%m"));
    xcheck_tb.add_probe(group, WIDTH);
  end

  always @(xcheck_tb.sample_state) xcheck_tb.count_unknown(group, $countbits(state, 'x, 'z), $sformatf("%m"));

endmodule

`ifdef GATE_LEVEL

// every clock gate and sequential cell of the three Vt flavours
`define BIND_CELLS(vt) \
  bind ICGx1_ASAP7_75t_``vt gate_reset_check u_gate_reset_check (.clock(CLK), .enable(ENA)); \
  bind ICGx2_ASAP7_75t_``vt gate_reset_check u_gate_reset_check (.clock(CLK), .enable(ENA)); \
  bind ICGx2p67DC_ASAP7_75t_``vt gate_reset_check u_gate_reset_check (.clock(CLK), .enable(ENA)); \
  bind ICGx3_ASAP7_75t_``vt gate_reset_check u_gate_reset_check (.clock(CLK), .enable(ENA)); \
  bind ICGx4DC_ASAP7_75t_``vt gate_reset_check u_gate_reset_check (.clock(CLK), .enable(ENA)); \
  bind ICGx4_ASAP7_75t_``vt gate_reset_check u_gate_reset_check (.clock(CLK), .enable(ENA)); \
  bind ICGx5_ASAP7_75t_``vt gate_reset_check u_gate_reset_check (.clock(CLK), .enable(ENA)); \
  bind ICGx5p33DC_ASAP7_75t_``vt gate_reset_check u_gate_reset_check (.clock(CLK), .enable(ENA)); \
  bind ICGx6p67DC_ASAP7_75t_``vt gate_reset_check u_gate_reset_check (.clock(CLK), .enable(ENA)); \
  bind ICGx8DC_ASAP7_75t_``vt gate_reset_check u_gate_reset_check (.clock(CLK), .enable(ENA)); \
  bind DFFASRHQNx1_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind DFFHQNx1_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind DFFHQNx2_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind DFFHQNx3_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind DFFHQx4_ASAP7_75t_``vt state_probe u_state_probe (.state(Q)); \
  bind DFFLQNx1_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind DFFLQNx2_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind DFFLQNx3_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind DFFLQx4_ASAP7_75t_``vt state_probe u_state_probe (.state(Q)); \
  bind DHLx1_ASAP7_75t_``vt state_probe u_state_probe (.state(Q)); \
  bind DHLx2_ASAP7_75t_``vt state_probe u_state_probe (.state(Q)); \
  bind DHLx3_ASAP7_75t_``vt state_probe u_state_probe (.state(Q)); \
  bind DLLx1_ASAP7_75t_``vt state_probe u_state_probe (.state(Q)); \
  bind DLLx2_ASAP7_75t_``vt state_probe u_state_probe (.state(Q)); \
  bind DLLx3_ASAP7_75t_``vt state_probe u_state_probe (.state(Q)); \
  bind SDFHx1_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind SDFHx2_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind SDFHx3_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind SDFHx4_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind SDFLx1_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind SDFLx2_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind SDFLx3_ASAP7_75t_``vt state_probe u_state_probe (.state(QN)); \
  bind SDFLx4_ASAP7_75t_``vt state_probe u_state_probe (.state(QN));

`BIND_CELLS(R)
`BIND_CELLS(L)
`BIND_CELLS(SL)

`else

bind ICGx1_ASAP7_75t_R gate_reset_check u_gate_reset_check (
  .clock  (CLK),
  .enable (ENA)
);

// registers without a reset, by module
bind win_bank state_probe #(.GROUP(xcheck_groups::MACRO_ENABLES), .WIDTH(3)) u_enable_probe (
  .state ({we_q, re_q, read_valid_q})
);
bind win_bank state_probe #(.GROUP(xcheck_groups::MACRO_PINS), .WIDTH(78)) u_pin_probe (
  .state ({waddr_q, wdata_q, raddr_q})
);
bind win_bank state_probe #(.GROUP(xcheck_groups::MACRO_READ_DATA), .WIDTH(64)) u_read_probe (
  .state (rdata)
);
bind pred_bank state_probe #(.GROUP(xcheck_groups::MACRO_ENABLES), .WIDTH(3)) u_enable_probe (
  .state ({we_q, re_q, read_valid_q})
);
bind pred_bank state_probe #(.GROUP(xcheck_groups::MACRO_PINS), .WIDTH(78)) u_pin_probe (
  .state ({waddr_q, wdata_q, raddr_q})
);
bind pred_bank state_probe #(.GROUP(xcheck_groups::MACRO_READ_DATA), .WIDTH(64)) u_read_probe (
  .state (rdata)
);
bind win_read state_probe #(.GROUP(xcheck_groups::WINDOW_READ_DATA), .WIDTH(180)) u_read_probe (
  .state (rd_data)
);
bind cfg_bridge state_probe #(.GROUP(xcheck_groups::REQUEST_FIELDS), .WIDTH(49)) u_request_probe (
  .state ({hold_we, hold_addr, hold_wdata})
);
bind cfg_bridge state_probe #(.GROUP(xcheck_groups::CORE_SIDE), .WIDTH(37)) u_core_probe (
  .state ({served, acc_valid, capture, captured, core_ack, core_rdata})
);
bind sync_2ff state_probe #(.GROUP(xcheck_groups::SYNCHRONIZERS), .WIDTH(2)) u_stage_probe (
  .state ({stage1_n, q})
);

// registered copies of the unit resets
bind cfg_bridge state_probe #(.GROUP(xcheck_groups::RESET_COPIES), .WIDTH(2)) u_reset_probe (
  .state ({cfg_rst_n_q, rst_n_q})
);
bind bdof state_probe #(.GROUP(xcheck_groups::RESET_COPIES)) u_reset_probe (.state (rst_n_q));
bind bipred_out state_probe #(.GROUP(xcheck_groups::RESET_COPIES)) u_reset_probe (.state (rst_n_q));
bind cfg_regs state_probe #(.GROUP(xcheck_groups::RESET_COPIES)) u_reset_probe (.state (rst_n_q));
bind dmvr_bilinear state_probe #(.GROUP(xcheck_groups::RESET_COPIES)) u_reset_probe (.state (rst_n_q));
bind dmvr_refine state_probe #(.GROUP(xcheck_groups::RESET_COPIES)) u_reset_probe (.state (rst_n_q));
bind dmvr_sad state_probe #(.GROUP(xcheck_groups::RESET_COPIES)) u_reset_probe (.state (rst_n_q));
bind interp_list state_probe #(.GROUP(xcheck_groups::RESET_COPIES)) u_reset_probe (.state (rst_n_q));
bind weaver_seq state_probe #(.GROUP(xcheck_groups::RESET_COPIES)) u_reset_probe (.state (rst_n_q));
bind win_read state_probe #(.GROUP(xcheck_groups::RESET_COPIES)) u_reset_probe (.state (rst_n_q));
bind win_write state_probe #(.GROUP(xcheck_groups::RESET_COPIES)) u_reset_probe (.state (rst_n_q));

`endif

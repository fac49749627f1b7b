--- a/tb/weaver_dmvr_tb.sv
+++ b/tb/weaver_dmvr_tb.sv
@@ -20,7 +20,12 @@
   localparam logic [15:0] REG_BUSY = 16'h0010;
   localparam logic [15:0] REG_STALL = 16'h0014;
   localparam logic [15:0] REG_EARLY = 16'h0018;
-  localparam logic [31:0] ID_VALUE = 32'h574D_0002;
+  localparam logic [31:0] ID_VALUE = 32'h574D_0003;
+
+  // CONTROL fields
+  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
+  localparam logic [31:0] CONTROL_CLEAR = 32'h2;
+  localparam logic [31:0] CONTROL_FREEZE = 32'h4;
 
   // Acknowledge bounds in cfg_clk cycles, counted from the edge that first
   // samples the request. The port promises 10.
@@ -540,6 +545,50 @@
     model_busy_last = 1'b0;
   endtask
 
+  // Bench counts of SUBBLOCKS, STALL_CYCLES and BUSY_CYCLES at each of the
+  // last HISTORY core cycles, so that a read can be matched with the cycle
+  // that served it. Entry n holds the events of the cycles before cycle n.
+  localparam int HISTORY = 4096;
+  longint history_counts [0:2][0:HISTORY-1];
+
+  always @(negedge core_clk) begin
+    history_counts[0][int'(cycle % HISTORY)] = model_subblocks;
+    history_counts[1][int'(cycle % HISTORY)] = model_stalls;
+    history_counts[2][int'(cycle % HISTORY)] = model_busy;
+  end
+
+  function automatic longint history_at(input int counter, input longint at);
+    return history_counts[counter][int'(at % HISTORY)];
+  endfunction
+
+  // Counters as the bench expects them under freeze and counter clear: its
+  // own counts less an offset, or the counts taken when the freeze began.
+  bit     model_frozen = 1'b0;
+  longint frozen_count [0:2] = '{default: 0};
+  longint count_offset [0:2] = '{default: 0};
+  int     early_first = 0;
+
+  // serve latency, timed accesses and the counters as read
+  int          serve_latency = -1;
+  longint      access_registered = 0;
+  longint      access_acknowledged = 0;
+  int          access_mv_next = 0;
+  logic [31:0] counter_read [0:3];
+  longint      counter_registered [0:3];
+  longint      counter_acknowledged [0:3];
+  logic [31:0] frozen_read [0:3];
+
+  function automatic longint expected_count(input int counter, input longint served);
+    return (model_frozen ? frozen_count[counter] : history_at(counter, served)) - count_offset[counter];
+  endfunction
+
+  task automatic clear_freeze_model();
+    model_frozen = 1'b0;
+    frozen_count = '{default: 0};
+    count_offset = '{default: 0};
+    early_first = expect_lo;
+  endtask
+
   task automatic start_segment(input int c_lo, input int c_hi, input int w0_lo, input int w0_hi, input int w1_lo, input int w1_hi);
     expect_lo = first_subblock[c_lo];
     expect_hi = first_subblock[c_hi];
@@ -1201,6 +1250,10 @@
     reg_expect(REG_STATUS, 32'h1, "STATUS after writing 0 to idle");
     reg_write(REG_CONTROL, 32'hFFFF_FFF1);
     reg_expect(REG_CONTROL, 32'h1, "CONTROL with unused bits written");
+    reg_write(REG_CONTROL, 32'hFFFF_FFF5);
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL with freeze and unused bits written");
+    reg_write(REG_CONTROL, 32'h1);
+    reg_expect(REG_CONTROL, 32'h1, "CONTROL after clearing freeze");
 
     // enable 0 holds every command back, but windows are still taken
     load_case("hpel");
@@ -1906,6 +1959,18 @@
     ack_case_early = '{default: 0};
     ack_case_missed = '{default: 0};
     ack_case_tenth = '{default: '{default: 1'b0}};
+
+    // counter freeze
+    history_counts = '{default: '{default: 0}};
+    clear_freeze_model();
+    serve_latency = -1;
+    access_registered = 0;
+    access_acknowledged = 0;
+    access_mv_next = 0;
+    counter_read = '{default: '0};
+    counter_registered = '{default: 0};
+    counter_acknowledged = '{default: 0};
+    frozen_read = '{default: '0};
   endtask
 
   // Between two tests of a list both resets are held until core_clk and
@@ -1965,6 +2030,508 @@
     end
   endtask
 
+  // Counter freeze
+  //
+  // The bench cannot see the core cycle that serves an access, so it
+  // measures it. A read of STALL_CYCLES with a stall in every cycle returns
+  // the count of its serving cycle, which gives the number of core cycles
+  // from the cfg_clk edge that first samples the request to that cycle.
+  // Writes are taken to be served after the same number, since the bridge
+  // serves every access alike. A CONTROL write acts in the next cycle, so an
+  // event in that cycle still counts after a write that sets freeze and no
+  // longer counts after one that clears it.
+  //
+  // On that footing SUBBLOCKS and STALL_CYCLES are compared exactly in every
+  // read, so a freeze that starts or ends one cycle early or late fails. The
+  // pred sink is held around these writes and reads, so every cycle near
+  // them stalls and no subblock completes. Frozen reads must repeat exactly
+  // for all four counters, and read 0 after a clear. Only a bound is checked
+  // for the rest: in the freeze test the first STALL_CYCLES value of the
+  // freeze and the first one after it lie between the counts at the request
+  // and at the acknowledge, BUSY_CYCLES keeps the slack of check_counters,
+  // and EARLY_EXITS is at most the candidates since the last clear.
+
+  function automatic logic [15:0] counter_address(input int counter);
+    case (counter)
+      0: return REG_SUBBLOCKS;
+      1: return REG_STALL;
+      2: return REG_BUSY;
+      default: return REG_EARLY;
+    endcase
+  endfunction
+
+  function automatic string counter_name(input int counter);
+    case (counter)
+      0: return "SUBBLOCKS";
+      1: return "STALL_CYCLES";
+      2: return "BUSY_CYCLES";
+      default: return "EARLY_EXITS";
+    endcase
+  endfunction
+
+  // subblocks from 'first' on that may take the early exit
+  function automatic longint early_candidates(input int first);
+    longint count;
+    count = 0;
+    for (int j = first; j < expect_hi; j++) begin
+      if (sb_skip[j] || (expected_mv[j][14] && expected_mv[j][28:15] == 14'd0)) count++;
+    end
+    return count;
+  endfunction
+
+  task automatic check_history(input longint at, input string what);
+    if (at < 0 || at >= cycle || cycle - at >= HISTORY - 16) fatal($sformatf("%s: core cycle %0d is outside the bench's history", what, at));
+  endtask
+
+  // The request may pass more than one cfg_clk register before it crosses,
+  // and a cfg_clk period holds one more core edge wherever the phase wraps.
+  // A timed request is raised only where the next four cfg_clk edges keep
+  // 20 ps clear of core_clk edges without a wrap, so that its serving cycle
+  // lies a fixed number of core cycles after the first of them.
+  task automatic wait_clear_phase();
+    longint core_ps;
+    longint drift;
+    longint phase;
+    core_ps = 2 * longint'(core_period * 500.0);
+    drift = CFG_PERIOD_PS % core_ps;
+    if (3 * drift + 40 >= core_ps) begin
+      fatal($sformatf("a %0.3f ns core_clk leaves no cfg_clk phase for a timed access", core_period));
+      return;
+    end
+    forever begin
+      phase = (longint'((cfg_edge_time - core_edge_time) * 1000.0) + CFG_PERIOD_PS) % core_ps;
+      if (phase >= 20 && phase + 3 * drift <= core_ps - 20) break;
+      cfg_edge();
+    end
+  endtask
+
+  task automatic note_access_cycles();
+    @(posedge cfg_req);
+    @(posedge cfg_clk);
+    access_registered = cycle;
+    access_mv_next = mv_next;
+    @(posedge cfg_ack);
+    access_acknowledged = cycle;
+  endtask
+
+  task automatic timed_access(input bit write, input logic [15:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
+    fork
+      begin
+        cfg_edge();
+        wait_clear_phase();
+        cfg_handshake(write, address, wdata, rdata);
+      end
+      note_access_cycles();
+    join
+  endtask
+
+  // Hold back a waiting pred beat, so that every cycle stalls, the block is
+  // busy and no subblock completes until the release.
+  task automatic hold_pred_sink(output bit held);
+    held = 1'b0;
+    if (!streams_on || pred_oldest >= expect_hi) return;
+    pred_sink_hold = 1'b1;
+    core_cycles(2);
+    while (pred_valid !== 1'b1 && pred_oldest < expect_hi) @(posedge core_clk);
+    #(0.3 * core_period);
+    held = pred_valid === 1'b1;
+    if (!held) pred_sink_hold = 1'b0;
+  endtask
+
+  task automatic release_pred_sink(input bit held);
+    if (held) begin
+      pred_sink_hold = 1'b0;
+      last_progress = cycle;
+    end
+  endtask
+
+  task automatic measure_serve_latency(input string what);
+    logic [31:0] value;
+    longint      served;
+    bit          held;
+    if (model_frozen) fatal($sformatf("%s: the serve latency cannot be measured while frozen", what));
+    hold_pred_sink(held);
+    if (!held) fatal($sformatf("%s: no pred beat to hold for the serve latency", what));
+    if (finished) return;
+    timed_access(1'b0, REG_STALL, 32'd0, value);
+    check_history(access_registered, what);
+    if (history_at(1, access_acknowledged) - history_at(1, access_registered) != access_acknowledged - access_registered) begin
+      fail($sformatf("%s: a cycle without a stall while STALL_CYCLES was read", what));
+    end
+    served = -1;
+    for (longint n = access_registered + 1; n <= access_acknowledged; n++) begin
+      if (expected_count(1, n) == longint'(value)) served = n;
+    end
+    release_pred_sink(held);
+    if (served < 0) begin
+      fail($sformatf("%s: STALL_CYCLES read %0d, outside the counts %0d to %0d of its request and acknowledge", what, value,
+                     expected_count(1, access_registered + 1), expected_count(1, access_acknowledged)));
+      return;
+    end
+    if (serve_latency >= 0 && served - access_registered != serve_latency) begin
+      fail($sformatf("%s: a read was served %0d core cycles after its registering cfg_clk edge, %0d before", what, served - access_registered, serve_latency));
+    end
+    serve_latency = int'(served - access_registered);
+    $display("%s: a read is served %0d core cycles after the cfg_clk edge that registers it", what, serve_latency);
+  endtask
+
+  // The write's new value holds from core cycle 'from'.
+  task automatic model_control(input longint from, input logic [31:0] value);
+    longint count;
+    check_history(from, "CONTROL write");
+    for (int k = 0; k < 3; k++) begin
+      count = history_at(k, from);
+      if (model_frozen && !value[2]) count_offset[k] += count - frozen_count[k];
+      if (value[2] && (!model_frozen || value[1])) frozen_count[k] = count;
+      if (value[1]) count_offset[k] = count;
+    end
+    if (value[1]) early_first = access_mv_next;
+    model_frozen = value[2];
+  endtask
+
+  // A write that starts, ends or clears a count is made with the pred sink
+  // held, so that the cycle in which it acts has a stall and a busy cycle and
+  // no subblock completes near it.
+  task automatic control_write(input logic [31:0] value, input string what);
+    logic [31:0] unused;
+    bit          held;
+    longint      from;
+    if (serve_latency < 0) fatal($sformatf("%s: serve latency not measured", what));
+    held = 1'b0;
+    if (!model_frozen || !value[2] || value[1]) hold_pred_sink(held);
+    timed_access(1'b1, REG_CONTROL, value, unused);
+    from = access_registered + serve_latency + 2;
+    if (from > access_acknowledged) begin
+      fail($sformatf("%s: the write would act in core cycle %0d, after its acknowledge in cycle %0d", what, from, access_acknowledged));
+    end
+    model_control(from, value);
+    release_pred_sink(held);
+  endtask
+
+  // The four counters, read with the pred sink held unless they are frozen.
+  task automatic expect_counters(input string what);
+    bit     held;
+    longint served;
+    longint expected;
+    longint value;
+    longint slack;
+    held = 1'b0;
+    if (!model_frozen) hold_pred_sink(held);
+    for (int k = 0; k < 4; k++) begin
+      timed_access(1'b0, counter_address(k), 32'd0, counter_read[k]);
+      counter_registered[k] = access_registered;
+      counter_acknowledged[k] = access_acknowledged;
+      served = access_registered + serve_latency;
+      value = longint'(counter_read[k]);
+      if (!model_frozen) check_history(served, what);
+      if (k < 2) begin
+        expected = expected_count(k, served);
+        if (value != expected) fail($sformatf("%s, %s: read %0d, expected %0d", what, counter_name(k), value, expected));
+      end else if (k == 2) begin
+        expected = expected_count(2, served);
+        slack = 6 * model_busy_intervals + 6;
+        if (value + slack < expected || value > expected + slack) begin
+          fail($sformatf("%s, BUSY_CYCLES: read %0d, bench counted %0d with a slack of %0d", what, value, expected, slack));
+        end
+      end else if (value > early_candidates(early_first)) begin
+        fail($sformatf("%s, EARLY_EXITS: read %0d, but only %0d subblocks since the last clear could take the early exit", what, value, early_candidates(early_first)));
+      end
+    end
+    release_pred_sink(held);
+    $display("%s: SUBBLOCKS %0d, STALL_CYCLES %0d, BUSY_CYCLES %0d, EARLY_EXITS %0d%s", what,
+             counter_read[0], counter_read[1], counter_read[2], counter_read[3], model_frozen ? ", frozen" : "");
+  endtask
+
+  task automatic expect_same_counters(input string what);
+    for (int k = 0; k < 4; k++) begin
+      if (counter_read[k] !== frozen_read[k]) fail($sformatf("%s, %s: read %0d, %0d when first read frozen", what, counter_name(k), counter_read[k], frozen_read[k]));
+    end
+  endtask
+
+  task automatic expect_zero_counters(input string what);
+    for (int k = 0; k < 4; k++) begin
+      if (counter_read[k] !== 32'd0) fail($sformatf("%s, %s: read %0d, expected 0", what, counter_name(k), counter_read[k]));
+    end
+  endtask
+
+  task automatic wait_subblocks(input int count, input string what);
+    int target;
+    target = pred_oldest + count;
+    while (pred_oldest < target && !segment_done()) @(posedge core_clk);
+    #(0.3 * core_period);
+    if (pred_oldest < target) fatal($sformatf("%s: the case ended before %0d more subblocks", what, count));
+  endtask
+
+  // Traffic from the first command at or after subblock 'skip', for at
+  // least 'length' subblocks.
+  task automatic start_freeze_case(input string name, input int skip, input int length);
+    int c_lo;
+    int c_hi;
+    load_case(name);
+    if (finished) return;
+    if (!framed) fatal($sformatf("case %s is not framed, so it cannot restart at a command", name));
+    c_lo = 0;
+    while (c_lo < command_count && first_subblock[c_lo] < skip) c_lo++;
+    c_hi = c_lo;
+    while (c_hi < command_count && first_subblock[c_hi] < first_subblock[c_lo] + length) c_hi++;
+    if (c_lo >= command_count) fatal($sformatf("case %s has no command at subblock %0d or later", name, skip));
+    cycle_limit = cycle + 300000 + longint'(first_subblock[c_hi] - first_subblock[c_lo]) * 3000;
+    reg_expect(REG_ID, ID_VALUE, "ID, revision 3");
+    clear_counter_models();
+    stalls_on = 1'b1;
+    start_framed_segment(c_lo, c_hi);
+    clear_freeze_model();
+    streams_on = 1'b1;
+  endtask
+
+  // The freeze holds through traffic, and the counts on both sides of it
+  // match the bench's.
+  task automatic run_freeze_test();
+    longint lowest;
+    longint highest;
+    longint clear_registered;
+    longint clear_acknowledged;
+    // Subblocks 40 to 80 of the random case hold a run of early exits.
+    start_freeze_case("random", 40, 40);
+    if (finished) return;
+    wait_subblocks(4, "freeze");
+    measure_serve_latency("freeze");
+
+    control_write(CONTROL_ENABLE | CONTROL_FREEZE, "freeze set");
+    lowest = history_at(1, access_registered + 1) - count_offset[1];
+    highest = history_at(1, access_acknowledged) - count_offset[1];
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL with freeze set");
+    expect_counters("freeze, first read");
+    frozen_read = counter_read;
+    if (longint'(counter_read[1]) < lowest || longint'(counter_read[1]) > highest) begin
+      fail($sformatf("freeze: STALL_CYCLES frozen at %0d, outside the counts %0d to %0d between the write's request and acknowledge", counter_read[1], lowest, highest));
+    end
+    if (counter_read[0] == 32'd0) fail("freeze: no subblock counted before the freeze");
+    expect_counters("freeze, second read");
+    expect_same_counters("freeze, second read");
+
+    // traffic goes on and is not counted
+    wait_subblocks(8, "freeze");
+    reg_expect_masked(REG_STATUS, 32'h1, 32'h0, "STATUS idle bit in traffic while frozen");
+    expect_counters("freeze, eight subblocks later");
+    expect_same_counters("freeze, eight subblocks later");
+
+    control_write(CONTROL_ENABLE, "freeze cleared");
+    clear_registered = access_registered;
+    clear_acknowledged = access_acknowledged;
+    reg_expect(REG_CONTROL, 32'h1, "CONTROL with freeze cleared");
+    expect_counters("freeze, after the freeze");
+    lowest = longint'(frozen_read[1]) + history_at(1, counter_registered[1] + 1) - history_at(1, clear_acknowledged);
+    highest = longint'(frozen_read[1]) + history_at(1, counter_acknowledged[1]) - history_at(1, clear_registered + 1);
+    if (longint'(counter_read[1]) < lowest || longint'(counter_read[1]) > highest) begin
+      fail($sformatf("freeze: STALL_CYCLES read %0d after the freeze, outside %0d to %0d from the requests and acknowledges", counter_read[1], lowest, highest));
+    end
+    measure_serve_latency("freeze, after the freeze");
+    if (count_offset[0] == 0 || count_offset[1] == 0) fail("freeze: no subblock or stall fell in the freeze");
+
+    wait_segment("freeze");
+    quiet_period(1000);
+    reg_expect(REG_STATUS, 32'h1, "STATUS after traffic");
+    expect_counters("freeze, at the end");
+    $display("freeze: %0d subblocks, %0d stall cycles and %0d busy cycles fell in the freeze", count_offset[0], count_offset[1], count_offset[2]);
+  endtask
+
+  // Counter clear while frozen and together with freeze, enable and the
+  // error bit while frozen.
+  task automatic run_freeze_clear_test();
+    start_freeze_case("sadband_narrow", 0, MAX_SUBBLOCKS);
+    if (finished) return;
+    wait_subblocks(3, "freeze_clear");
+    measure_serve_latency("freeze_clear");
+
+    control_write(CONTROL_ENABLE | CONTROL_FREEZE, "freeze set");
+    expect_counters("freeze_clear, frozen");
+    if (counter_read[0] == 32'd0 || counter_read[1] == 32'd0) fail("freeze_clear: counters still 0 before the clear");
+    wait_subblocks(2, "freeze_clear");
+    control_write(CONTROL_ENABLE | CONTROL_CLEAR | CONTROL_FREEZE, "counter clear while frozen");
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL after a counter clear while frozen");
+    expect_counters("freeze_clear, cleared while frozen");
+    expect_zero_counters("freeze_clear, cleared while frozen");
+    wait_subblocks(2, "freeze_clear");
+    expect_counters("freeze_clear, cleared while frozen, two subblocks later");
+    expect_zero_counters("freeze_clear, cleared while frozen, two subblocks later");
+
+    control_write(CONTROL_ENABLE, "freeze cleared");
+    wait_subblocks(2, "freeze_clear");
+    expect_counters("freeze_clear, counting from 0");
+    if (counter_read[0] == 32'd0) fail("freeze_clear: SUBBLOCKS did not count after the freeze");
+
+    control_write(CONTROL_ENABLE | CONTROL_CLEAR | CONTROL_FREEZE, "freeze and counter clear in one write");
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL after a write of freeze and counter clear");
+    expect_counters("freeze_clear, freeze and clear together");
+    expect_zero_counters("freeze_clear, freeze and clear together");
+    wait_subblocks(2, "freeze_clear");
+    expect_counters("freeze_clear, freeze and clear together, two subblocks later");
+    expect_zero_counters("freeze_clear, freeze and clear together, two subblocks later");
+
+    // Enable at 0 holds commands back while frozen. No command may be taken
+    // once the acknowledge of the write has risen.
+    if (cmd_next >= cmd_stop) fatal("freeze_clear: no command left to hold back");
+    fork
+      reg_write(REG_CONTROL, CONTROL_FREEZE);
+      begin
+        @(posedge cfg_ack);
+        command_block_check = 1'b1;
+      end
+    join
+    reg_expect(REG_CONTROL, 32'h4, "CONTROL with enable 0 and freeze 1");
+    core_cycles(1500);
+    command_block_check = 1'b0;
+    expect_counters("freeze_clear, enable 0 while frozen");
+    expect_zero_counters("freeze_clear, enable 0 while frozen");
+    reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FREEZE);
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL with enable set again while frozen");
+
+    control_write(CONTROL_ENABLE, "freeze cleared");
+    wait_segment("freeze_clear");
+    quiet_period(1000);
+    reg_expect(REG_STATUS, 32'h1, "STATUS after traffic");
+    expect_counters("freeze_clear, at the end");
+
+    // the error bit is set and cleared as usual while frozen
+    control_write(CONTROL_ENABLE | CONTROL_FREEZE, "freeze set at idle");
+    expect_counters("freeze_clear, frozen at idle");
+    frozen_read = counter_read;
+    inject_word[1] = {4'h0, 60'h0AB_CDEF_0123_4567};
+    inject_pending[1] = 1'b1;
+    core_cycles(40);
+    if (inject_pending[1]) fail("freeze_clear: window 1 did not take the unflagged word");
+    reg_expect(REG_STATUS, 32'h3, "STATUS after an unflagged word while frozen");
+    reg_write(REG_STATUS, 32'h2);
+    reg_expect(REG_STATUS, 32'h1, "STATUS after clearing the error while frozen");
+    expect_counters("freeze_clear, frozen at idle after the error");
+    expect_same_counters("freeze_clear, frozen at idle after the error");
+    control_write(CONTROL_ENABLE, "freeze cleared at idle");
+    reg_expect(REG_CONTROL, 32'h1, "CONTROL after clearing freeze at idle");
+  endtask
+
+  // configuration reset two edges into a read of STALL_CYCLES
+  task automatic cfg_reset_in_read(input int length);
+    cfg_edge();
+    if (cfg_ack !== 1'b0) fatal($sformatf("cfg_ack %b before a new request", cfg_ack));
+    cfg_addr = REG_STALL;
+    cfg_we = 1'b0;
+    cfg_req = 1'b1;
+    repeat (2) cfg_edge();
+    #0.6;
+    cfg_rst_n = 1'b0;
+    cfg_req = 1'b0;
+    repeat (length) @(posedge cfg_clk);
+    #1.1;
+    cfg_rst_n = 1'b1;
+  endtask
+
+  // A CONTROL write followed by a configuration reset 0.6 ns after the
+  // requester drops its request on seeing cfg_ack. The write was served, so
+  // it must have taken effect.
+  task automatic cfg_reset_after_write(input logic [31:0] value, input int length, input string what);
+    bit held;
+    hold_pred_sink(held);
+    fork
+      begin
+        cfg_edge();
+        wait_clear_phase();
+        if (cfg_ack !== 1'b0) fatal($sformatf("cfg_ack %b before a new request", cfg_ack));
+        cfg_addr = REG_CONTROL;
+        cfg_we = 1'b1;
+        cfg_wdata = value;
+        cfg_req = 1'b1;
+        wait_ack(1'b1, what);
+        cfg_req = 1'b0;
+        #0.6;
+        cfg_rst_n = 1'b0;
+        repeat (length) @(posedge cfg_clk);
+        #1.1;
+        cfg_rst_n = 1'b1;
+      end
+      note_access_cycles();
+    join
+    model_control(access_registered + serve_latency + 2, value);
+    release_pred_sink(held);
+  endtask
+
+  // Each reset alone during a freeze, with the first access in the first
+  // cfg_clk cycle after it.
+  task automatic run_freeze_reset_test();
+    start_freeze_case("sadband", 0, MAX_SUBBLOCKS);
+    if (finished) return;
+    wait_subblocks(3, "freeze_reset");
+    measure_serve_latency("freeze_reset");
+    control_write(CONTROL_ENABLE | CONTROL_FREEZE, "freeze set");
+    expect_counters("freeze_reset, frozen");
+    frozen_read = counter_read;
+
+    // configuration resets keep freeze and the frozen counts
+    cfg_reset_in_read(2);
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL in the first cfg_clk cycle after a configuration reset while frozen");
+    wait_subblocks(2, "freeze_reset");
+    expect_counters("freeze_reset, after a configuration reset");
+    expect_same_counters("freeze_reset, after a configuration reset");
+
+    cfg_reset_after_write(CONTROL_ENABLE, 2, "freeze_reset, write clearing freeze");
+    reg_expect(REG_CONTROL, 32'h1, "CONTROL in the first cfg_clk cycle after a configuration reset that followed a write clearing freeze");
+    wait_subblocks(1, "freeze_reset");
+    expect_counters("freeze_reset, counting after the configuration reset");
+    cfg_reset_after_write(CONTROL_ENABLE | CONTROL_FREEZE, 6, "freeze_reset, write setting freeze");
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL in the first cfg_clk cycle after a configuration reset that followed a write setting freeze");
+    expect_counters("freeze_reset, frozen before a configuration reset");
+    frozen_read = counter_read;
+    wait_subblocks(2, "freeze_reset");
+    expect_counters("freeze_reset, frozen through a configuration reset");
+    expect_same_counters("freeze_reset, frozen through a configuration reset");
+
+    // A core reset clears freeze and the counters. The streams pause
+    // through it, so the counters must read 0 until traffic resumes.
+    streams_on = 1'b0;
+    reset_mid_traffic(command_count, "freeze_reset, frozen");
+    clear_freeze_model();
+    wait (core_rst_n === 1'b1);
+    reg_expect(REG_CONTROL, 32'h1, "CONTROL in the first cfg_clk cycle after a core reset while frozen");
+    expect_counters("freeze_reset, after a core reset");
+    expect_zero_counters("freeze_reset, after a core reset");
+    streams_on = 1'b1;
+    wait_subblocks(2, "freeze_reset");
+    expect_counters("freeze_reset, counting after the core reset");
+    if (counter_read[0] == 32'd0) fail("freeze_reset: SUBBLOCKS did not count after the core reset");
+
+    // A freeze write raised inside a core reset is served after it, and with
+    // no traffic yet the counters freeze at 0.
+    streams_on = 1'b0;
+    fork
+      reset_mid_traffic(command_count, "freeze_reset, freeze write pending");
+      begin
+        wait (core_rst_n === 1'b0);
+        fork
+          reg_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_FREEZE);
+          begin
+            @(posedge cfg_req);
+            if (core_rst_n !== 1'b0) fail("freeze_reset: the freeze write was raised after the core reset ended");
+          end
+        join
+      end
+    join
+    clear_freeze_model();
+    model_control(cycle - 1, CONTROL_ENABLE | CONTROL_FREEZE);
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL after a freeze write raised during a core reset");
+    expect_counters("freeze_reset, frozen from the core reset");
+    expect_zero_counters("freeze_reset, frozen from the core reset");
+    streams_on = 1'b1;
+    wait_subblocks(2, "freeze_reset");
+    expect_counters("freeze_reset, frozen from the core reset, two subblocks later");
+    expect_zero_counters("freeze_reset, frozen from the core reset, two subblocks later");
+
+    control_write(CONTROL_ENABLE, "freeze cleared");
+    wait_segment("freeze_reset");
+    quiet_period(1000);
+    reg_expect(REG_STATUS, 32'h1, "STATUS after traffic");
+    expect_counters("freeze_reset, at the end");
+  endtask
+
   // test selection
   string test_name;
 
@@ -1972,7 +2539,7 @@
     case (name)
       "workload", "random", "hpel", "border", "sadband", "extremes", "misframe", "regs", "core_reset", "cfg_reset",
       "workload_16x8", "workload_8x16", "workload_8x8", "shapes", "border_narrow", "sadband_narrow", "slot_reuse",
-      "shape_error", "small_after_refined", "narrow_reset": return 1'b1;
+      "shape_error", "small_after_refined", "narrow_reset", "freeze", "freeze_clear", "freeze_reset": return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
@@ -2002,6 +2569,9 @@
       "regs": run_regs_test();
       "core_reset": run_core_reset_test();
       "cfg_reset": run_cfg_reset_test();
+      "freeze": run_freeze_test();
+      "freeze_clear": run_freeze_clear_test();
+      "freeze_reset": run_freeze_reset_test();
       default: fail($sformatf("unknown test '%s'", name));
     endcase
   endtask

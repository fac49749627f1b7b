// Enable duties of the macro ports and unit clock gates, read from the dut of the locked testbench
`timescale 1ns/1ps

module duty_probe #(
  parameter LANES = 2
);

  localparam STRIPS = (16 + LANES - 1) / LANES;
  localparam NARROW_STRIPS = (8 + LANES - 1) / LANES;
  localparam WIDTH = LANES + 7;
  localparam LAST_LANES = 16 - LANES * (STRIPS - 1);
  localparam NARROW_LAST_LANES = 8 - LANES * (NARROW_STRIPS - 1);
  localparam IDLE_MIN_CYCLES = 1200;

  wire clk = duty_top.bench.core_clk;
  wire running = duty_top.bench.dut.core_rst_sync_n;
  wire seq_idle = duty_top.bench.dut.u_seq.idle;

  // macro port enables, as the wrappers register them
  wire [7:0] read_enable = {
    duty_top.bench.dut.u_pred_bank1.re_q,
    duty_top.bench.dut.u_pred_bank0.re_q,
    duty_top.bench.dut.g_win_bank[2].u_bank1.re_q,
    duty_top.bench.dut.g_win_bank[2].u_bank0.re_q,
    duty_top.bench.dut.g_win_bank[1].u_bank1.re_q,
    duty_top.bench.dut.g_win_bank[1].u_bank0.re_q,
    duty_top.bench.dut.g_win_bank[0].u_bank1.re_q,
    duty_top.bench.dut.g_win_bank[0].u_bank0.re_q};
  wire [7:0] write_enable = {
    duty_top.bench.dut.u_pred_bank1.we_q,
    duty_top.bench.dut.u_pred_bank0.we_q,
    duty_top.bench.dut.g_win_bank[2].u_bank1.we_q,
    duty_top.bench.dut.g_win_bank[2].u_bank0.we_q,
    duty_top.bench.dut.g_win_bank[1].u_bank1.we_q,
    duty_top.bench.dut.g_win_bank[1].u_bank0.we_q,
    duty_top.bench.dut.g_win_bank[0].u_bank1.we_q,
    duty_top.bench.dut.g_win_bank[0].u_bank0.we_q};
  string macro_name [8] = '{
    "g_win_bank[0].u_bank0", "g_win_bank[0].u_bank1", "g_win_bank[1].u_bank0", "g_win_bank[1].u_bank1",
    "g_win_bank[2].u_bank0", "g_win_bank[2].u_bank1", "u_pred_bank0", "u_pred_bank1"};

  // unit clock gate enables
  wire [7:0] gate_enable = {
    duty_top.bench.dut.u_interp1.u_clock_gate.enable,
    duty_top.bench.dut.u_interp0.u_clock_gate.enable,
    duty_top.bench.dut.u_sad.u_clock_gate.enable,
    duty_top.bench.dut.u_refine.u_clock_gate.enable,
    duty_top.bench.dut.u_bilinear1.u_clock_gate.enable,
    duty_top.bench.dut.u_bilinear0.u_clock_gate.enable,
    duty_top.bench.dut.u_cfg_regs.u_clock_gate.enable,
    duty_top.bench.dut.u_bdof.u_clock_gate.enable};
  string gate_name [8] = '{
    "u_bdof", "u_cfg_regs", "u_bilinear0", "u_bilinear1", "u_refine", "u_sad", "u_interp0", "u_interp1"};

  // window reads of each list
  wire [1:0] search_request = {duty_top.bench.dut.srd_req1, duty_top.bench.dut.srd_req0};
  wire [1:0] interp_request = {duty_top.bench.dut.ird_req1, duty_top.bench.dut.ird_req0};
  wire [1:0] interp_return = {duty_top.bench.dut.u_interp1.data_valid, duty_top.bench.dut.u_interp0.data_valid};
  wire [1:0] search_return = {duty_top.bench.dut.u_bilinear1.read_valid[3], duty_top.bench.dut.u_bilinear0.read_valid[3]};
  wire [1:0] search_word = {duty_top.bench.dut.u_bilinear1.read_word[3], duty_top.bench.dut.u_bilinear0.read_word[3]};
  wire [4*WIDTH-1:0] interp_pick [2] = '{duty_top.bench.dut.u_interp0.pick, duty_top.bench.dut.u_interp1.pick};
  wire [2:0] interp_strip [2] = '{duty_top.bench.dut.u_interp0.return_strip, duty_top.bench.dut.u_interp1.return_strip};
  wire [1:0] interp_narrow = {duty_top.bench.dut.u_interp1.narrow, duty_top.bench.dut.u_interp0.narrow};

  // load enables of register groups that a gate could cover, as the RTL
  // has them and, where the group only follows its input, the tighter one
  localparam CANDIDATES = 22;
  wire [CANDIDATES-1:0] candidate = {
    duty_top.bench.dut.u_interp0.g_border_slot[0].write_slot && (duty_top.bench.dut.u_interp0.take_left || duty_top.bench.dut.u_interp0.take_right || duty_top.bench.dut.u_interp0.take_top || duty_top.bench.dut.u_interp0.take_bottom),
    duty_top.bench.dut.u_interp0.g_border_slot[1].write_slot && (duty_top.bench.dut.u_interp0.take_left || duty_top.bench.dut.u_interp0.take_right || duty_top.bench.dut.u_interp0.take_top || duty_top.bench.dut.u_interp0.take_bottom),
    duty_top.bench.dut.u_interp1.g_border_slot[0].write_slot && (duty_top.bench.dut.u_interp1.take_left || duty_top.bench.dut.u_interp1.take_right || duty_top.bench.dut.u_interp1.take_top || duty_top.bench.dut.u_interp1.take_bottom),
    duty_top.bench.dut.u_interp1.g_border_slot[1].write_slot && (duty_top.bench.dut.u_interp1.take_left || duty_top.bench.dut.u_interp1.take_right || duty_top.bench.dut.u_interp1.take_top || duty_top.bench.dut.u_interp1.take_bottom),
    duty_top.bench.dut.u_win_read0.request_q3,
    duty_top.bench.dut.u_win_read1.request_q3,
    duty_top.bench.dut.u_sad.start || duty_top.bench.dut.u_sad.stage_valid[1],
    duty_top.bench.dut.u_seq.ready_q,
    duty_top.bench.dut.u_seq.take,
    duty_top.bench.dut.u_seq.entry_open0,
    duty_top.bench.dut.u_seq.entry_open0 && duty_top.bench.dut.u_seq.push,
    duty_top.bench.dut.u_seq.entry_open1,
    duty_top.bench.dut.u_seq.entry_open1 && duty_top.bench.dut.u_seq.push,
    duty_top.bench.dut.g_win_bank[0].u_bank0.we,
    duty_top.bench.dut.g_win_bank[0].u_bank0.re,
    duty_top.bench.dut.g_win_bank[0].u_bank0.read_valid_q,
    duty_top.bench.dut.u_pred_bank0.we,
    duty_top.bench.dut.u_pred_bank0.re,
    duty_top.bench.dut.u_pred_bank0.read_valid_q,
    duty_top.bench.dut.u_win_write0.port_ready_q,
    !duty_top.bench.dut.u_win_write0.pending,
    duty_top.bench.dut.u_out.out_open};
  string candidate_name [CANDIDATES] = '{
    "u_out.out_data:out_open",
    "u_win_write0.write_data_q:!pending",
    "u_win_write0.word_data:port_ready_q",
    "u_pred_bank0.rdata:read_valid_q",
    "u_pred_bank0.raddr_q:re",
    "u_pred_bank0.wdata_q:we",
    "g_win_bank[0].u_bank0.rdata:read_valid_q",
    "g_win_bank[0].u_bank0.raddr_q:re",
    "g_win_bank[0].u_bank0.wdata_q:we",
    "u_seq.entry1:entry_open1&&push",
    "u_seq.entry1:entry_open1",
    "u_seq.entry0:entry_open0&&push",
    "u_seq.entry0:entry_open0",
    "u_seq.command:take",
    "u_seq.command:ready_q",
    "u_sad.cost:start||stage_valid[1]",
    "u_win_read1.rd_data:request_q3",
    "u_win_read0.rd_data:request_q3",
    "u_interp1.g_border_slot[1].store:write_slot&&take",
    "u_interp1.g_border_slot[0].store:write_slot&&take",
    "u_interp0.g_border_slot[1].store:write_slot&&take",
    "u_interp0.g_border_slot[0].store:write_slot&&take"};
  longint candidate_high [CANDIDATES];

  longint cycles;
  longint busy_cycles;
  longint read_high [8];
  longint write_high [8];
  longint read_busy [8];
  longint write_busy [8];
  longint gate_high [8];
  longint gate_busy [8];
  longint search_reads [2];
  longint interp_reads [2];
  longint search_banks [2];
  longint interp_banks [2];
  longint interp_histogram [2][4];
  realtime first_edge;
  realtime last_edge;

  // Idle stretches have the sequencer idle, so no CU is in flight. Quiet
  // ones also have no register access and the register clock gate closed.
  string stretch_name [2] = '{"IDLE", "QUIET"};
  longint stretch_run [2];
  realtime stretch_from [2];
  longint stretch_gate_cycles [2];
  longint stretch_port_cycles [2];
  longint stretch_access_cycles [2];

  function automatic int words_used(input logic [4*WIDTH-1:0] pick, input int places);
    int lowest;
    int highest;
    lowest = 17;
    highest = 0;
    for (int place = 0; place < places; place++) begin
      if (int'(pick[4*place +: 4]) < lowest) lowest = int'(pick[4*place +: 4]);
      if (int'(pick[4*place +: 4]) > highest) highest = int'(pick[4*place +: 4]);
    end
    return highest / 6 - lowest / 6 + 1;
  endfunction

  task automatic close_stretch(input int kind, input realtime now);
    if (stretch_run[kind] >= IDLE_MIN_CYCLES) begin
      $display("%s from_ns %0.3f to_ns %0.3f cycles %0d gate_cycles %0d port_cycles %0d register_access_cycles %0d",
               stretch_name[kind], stretch_from[kind], now, stretch_run[kind], stretch_gate_cycles[kind],
               stretch_port_cycles[kind], stretch_access_cycles[kind]);
    end
    stretch_run[kind] = 0;
  endtask

  task automatic count_stretch(input int kind, input bit member, input realtime now);
    if (member) begin
      if (stretch_run[kind] == 0) begin
        stretch_from[kind] = now;
        stretch_gate_cycles[kind] = 0;
        stretch_port_cycles[kind] = 0;
        stretch_access_cycles[kind] = 0;
      end
      stretch_run[kind]++;
      if (gate_enable[7:2] != 6'd0 || gate_enable[0]) stretch_gate_cycles[kind]++;
      if (read_enable != 8'd0 || write_enable != 8'd0) stretch_port_cycles[kind]++;
      if (duty_top.bench.dut.acc_valid) stretch_access_cycles[kind]++;
    end else begin
      close_stretch(kind, now);
    end
  endtask

  always @(posedge clk) begin
    if (running) begin
      if (cycles == 0) first_edge = $realtime;
      last_edge = $realtime;
      cycles++;
      if (!seq_idle) busy_cycles++;
      for (int m = 0; m < 8; m++) begin
        if (read_enable[m]) read_high[m]++;
        if (write_enable[m]) write_high[m]++;
        if (read_enable[m] && !seq_idle) read_busy[m]++;
        if (write_enable[m] && !seq_idle) write_busy[m]++;
        if (gate_enable[m]) gate_high[m]++;
        if (gate_enable[m] && !seq_idle) gate_busy[m]++;
      end
      for (int c = 0; c < CANDIDATES; c++) begin
        if (candidate[c]) candidate_high[c]++;
      end

      // The search filter takes positions 3..15 of a word 0 read and 5..17
      // of a word 1 read. The interpolation takes the positions in its pick
      // register, less the places of lanes that the last strip leaves unused.
      for (int list = 0; list < 2; list++) begin
        if (search_request[list]) search_reads[list]++;
        if (interp_request[list]) interp_reads[list]++;
        if (search_return[list]) begin
          search_banks[list] += (search_word[list] ? (17 / 6 - 5 / 6 + 1) : (15 / 6 - 3 / 6 + 1));
        end
        if (interp_return[list]) begin
          automatic bit last = interp_strip[list] == (interp_narrow[list] ? 3'(NARROW_STRIPS - 1) : 3'(STRIPS - 1));
          automatic int lanes = last ? (interp_narrow[list] ? NARROW_LAST_LANES : LAST_LANES) : LANES;
          automatic int banks = words_used(interp_pick[list], lanes + 7);
          interp_banks[list] += banks;
          interp_histogram[list][banks]++;
        end
      end

      count_stretch(0, seq_idle, $realtime);
      count_stretch(1, seq_idle && !duty_top.bench.dut.acc_valid && !gate_enable[1], $realtime);
    end else begin
      close_stretch(0, $realtime);
      close_stretch(1, $realtime);
    end
  end

  final begin
    close_stretch(0, $realtime);
    close_stretch(1, $realtime);
    $display("DUTY lanes %0d cycles %0d busy_cycles %0d first_ns %0.3f last_ns %0.3f end_ns %0.3f",
             LANES, cycles, busy_cycles, first_edge, last_edge, $realtime);
    if (cycles == 0) $display("DUTY FAIL: no core cycles counted");
    if (busy_cycles == 0) busy_cycles = 1;
    for (int m = 0; m < 8; m++) begin
      $display("PORT %s read %0.4f write %0.4f busy_read %0.4f busy_write %0.4f", macro_name[m],
               real'(read_high[m]) / real'(cycles), real'(write_high[m]) / real'(cycles),
               real'(read_busy[m]) / real'(busy_cycles), real'(write_busy[m]) / real'(busy_cycles));
    end
    for (int g = 0; g < 8; g++) begin
      $display("GATE %s %0.4f busy %0.4f", gate_name[g], real'(gate_high[g]) / real'(cycles), real'(gate_busy[g]) / real'(busy_cycles));
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      $display("ENABLE %s %0.4f", candidate_name[c], real'(candidate_high[c]) / real'(cycles));
    end
    for (int list = 0; list < 2; list++) begin
      $display("READS list %0d search %0d search_banks %0d interp %0d interp_banks %0d one %0d two %0d three %0d",
               list, search_reads[list], search_banks[list], interp_reads[list], interp_banks[list],
               interp_histogram[list][1], interp_histogram[list][2], interp_histogram[list][3]);
    end
  end

endmodule

module duty_top #(
  parameter LANES = 2
);

  weaver_dmvr_tb bench ();

  duty_probe #(.LANES(LANES)) probe ();

  initial begin
    if (bench.dut.LANES != LANES) $fatal(1, "probe built for LANES = %0d, the top has %0d", LANES, bench.dut.LANES);
  end

endmodule

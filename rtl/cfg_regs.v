// Register map in the core domain. Accesses come from the register port
// crossing as single-cycle pulses and read data leaves one cycle later.
// Counters, control and status sit behind one clock gate that opens for an
// event, an access or the reset.
module cfg_regs (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             acc_valid,
  input             acc_we,
  input      [15:0] acc_addr,
  input      [31:0] acc_wdata,
  output reg [31:0] acc_rdata,
  output reg        enable,
  input             idle,
  input             ev_busy,
  input             ev_subblock,
  input             ev_stall,
  input             ev_early_exit,
  input             ev_error
);

  localparam [15:0] ADDR_ID = 16'h0000;
  localparam [15:0] ADDR_CONTROL = 16'h0004;
  localparam [15:0] ADDR_STATUS = 16'h0008;
  localparam [15:0] ADDR_SUBBLOCKS = 16'h000C;
  localparam [15:0] ADDR_BUSY_CYCLES = 16'h0010;
  localparam [15:0] ADDR_STALL_CYCLES = 16'h0014;
  localparam [15:0] ADDR_EARLY_EXITS = 16'h0018;
  localparam [15:0] ID_BLOCK = 16'h574D;
  localparam [15:0] ID_REVISION = 16'h0003;

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Events arrive from units across the die and are registered here first,
  // so the counter carry chains start at a local flop.
  reg busy_q;
  reg subblock_q;
  reg stall_q;
  reg early_exit_q;
  reg error_q;
  reg control_write;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      busy_q <= 1'b0;
      subblock_q <= 1'b0;
      stall_q <= 1'b0;
      early_exit_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      busy_q <= ev_busy;
      subblock_q <= ev_subblock;
      stall_q <= ev_stall;
      early_exit_q <= ev_early_exit;
      error_q <= ev_error;
    end
  end

  wire gate_enable = !rst_n_q || acc_valid || control_write || busy_q || subblock_q || stall_q || early_exit_q || error_q;
  wire gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // gate closed unless an access is on or an access or event came last cycle
  reg gate_recent;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      gate_recent <= 1'b0;
    end else begin
      gate_recent <= acc_valid || ev_busy || ev_subblock || ev_stall || ev_early_exit || ev_error;
    end
  end

  always @(posedge gclk) begin
    if (rst_n_q && !scan_en) begin
      assert (acc_valid || gate_recent) else $error("register clock running while idle");
    end
  end

  // writes
  wire write_status = acc_valid && acc_we && (acc_addr == ADDR_STATUS);
  wire clear_error = write_status && acc_wdata[1];

  // A CONTROL write acts one cycle after the access, so the address decode
  // of the crossing does not drive the wide counter clear directly. The
  // write data are still held then. This flop feeds the gate enable and
  // stays on the free clock.
  always @(posedge clk) begin
    if (!rst_n_q) begin
      control_write <= 1'b0;
    end else begin
      control_write <= acc_valid && acc_we && (acc_addr == ADDR_CONTROL);
    end
  end

  wire clear_counters = control_write && acc_wdata[1];

  reg sticky_error;
  reg freeze;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      enable <= 1'b1;
      freeze <= 1'b0;
      sticky_error <= 1'b0;
    end else begin
      if (control_write) begin
        enable <= acc_wdata[0];
        freeze <= acc_wdata[2];
      end
      sticky_error <= error_q || (sticky_error && !clear_error);
    end
  end

  // Event counters. Each counter is split into two 16-bit halves, and a
  // flag that the lower half is all ones carries into the upper half, so
  // that no carry chain is longer than 16 bits. While frozen the counters
  // hold, but their gates still open on events, so that the gate enables
  // stay as they were before the freeze bit.
  wire [3:0]  count_event = {early_exit_q, stall_q, busy_q, subblock_q};
  wire [31:0] count_value [0:3];

  genvar counter;
  generate
    for (counter = 0; counter < 4; counter = counter + 1) begin : g_counter
      reg [15:0] low;
      reg [15:0] high;
      reg        low_ones;

      wire [32:0] count_now = {low_ones, high, low};
      wire [32:0] count_next = (!rst_n_q || clear_counters) ? 33'd0 :
                               (count_event[counter] && !freeze) ? {low == 16'hFFFE, low_ones ? high + 16'd1 : high, low + 16'd1} :
                               count_now;
      wire        counter_clock;

      // The busy counter counts in nearly every cycle of the unit clock, so
      // only the three event counters get a gate of their own.
      if (counter == 1) begin : g_free
        assign counter_clock = gclk;
      end else begin : g_gated
        wire counter_enable = !rst_n_q || control_write || count_event[counter];

        clock_gate u_counter_gate (
          .clk         (gclk),
          .enable      (counter_enable),
          .test_enable (scan_en),
          .gclk        (counter_clock)
        );

        always @(posedge gclk) begin
          if (rst_n_q !== 1'bx && !scan_en) begin
            if (!counter_enable) begin
              assert (count_next === count_now) else $error("event counter changes behind its closed gate");
            end
          end
        end
      end

      always @(posedge counter_clock) begin
        {low_ones, high, low} <= count_next;
      end

      assign count_value[counter] = {high, low};
    end
  endgenerate

  // Each revision bit comes from a tie cell of its own that synthesis keeps,
  // so that a metal fix can change the revision by moving one connection per bit.
  wire [15:0] revision;

  tie_bits #(
    .WIDTH (16),
    .VALUE (ID_REVISION)
  ) u_revision (
    .value (revision)
  );

  // read data
  reg [31:0] read_value;

  always @(*) begin
    case (acc_addr)
      ADDR_ID: read_value = {ID_BLOCK, revision};
      ADDR_CONTROL: read_value = {29'd0, freeze, 1'b0, enable};
      ADDR_STATUS: read_value = {30'd0, sticky_error, idle};
      ADDR_SUBBLOCKS: read_value = count_value[0];
      ADDR_BUSY_CYCLES: read_value = count_value[1];
      ADDR_STALL_CYCLES: read_value = count_value[2];
      ADDR_EARLY_EXITS: read_value = count_value[3];
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      acc_rdata <= 32'd0;
    end else if (acc_valid) begin
      acc_rdata <= read_value;
    end
  end

endmodule

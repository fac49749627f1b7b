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
  input             ev_frame_error
);

  localparam [15:0] ADDR_ID = 16'h0000;
  localparam [15:0] ADDR_CONTROL = 16'h0004;
  localparam [15:0] ADDR_STATUS = 16'h0008;
  localparam [15:0] ADDR_SUBBLOCKS = 16'h000C;
  localparam [15:0] ADDR_BUSY_CYCLES = 16'h0010;
  localparam [15:0] ADDR_STALL_CYCLES = 16'h0014;
  localparam [15:0] ADDR_EARLY_EXITS = 16'h0018;
  localparam [31:0] ID_VALUE = 32'h574D0001;

  reg rst_n_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  wire gate_enable = !rst_n_q || acc_valid || ev_busy || ev_subblock || ev_stall || ev_early_exit || ev_frame_error;
  wire gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // writes
  wire write_control = acc_valid && acc_we && (acc_addr == ADDR_CONTROL);
  wire write_status = acc_valid && acc_we && (acc_addr == ADDR_STATUS);
  wire clear_counters = write_control && acc_wdata[1];
  wire clear_error = write_status && acc_wdata[1];

  reg        frame_error;
  reg [31:0] subblocks;
  reg [31:0] busy_cycles;
  reg [31:0] stall_cycles;
  reg [31:0] early_exits;

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      enable <= 1'b1;
      frame_error <= 1'b0;
    end else begin
      if (write_control) begin
        enable <= acc_wdata[0];
      end
      frame_error <= ev_frame_error || (frame_error && !clear_error);
    end
  end

  // event counters
  always @(posedge gclk) begin
    if (!rst_n_q || clear_counters) begin
      subblocks <= 32'd0;
      busy_cycles <= 32'd0;
      stall_cycles <= 32'd0;
      early_exits <= 32'd0;
    end else begin
      if (ev_subblock) begin
        subblocks <= subblocks + 32'd1;
      end
      if (ev_busy) begin
        busy_cycles <= busy_cycles + 32'd1;
      end
      if (ev_stall) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
      if (ev_early_exit) begin
        early_exits <= early_exits + 32'd1;
      end
    end
  end

  // read data
  reg [31:0] read_value;

  always @(*) begin
    case (acc_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, enable};
      ADDR_STATUS: read_value = {30'd0, frame_error, idle};
      ADDR_SUBBLOCKS: read_value = subblocks;
      ADDR_BUSY_CYCLES: read_value = busy_cycles;
      ADDR_STALL_CYCLES: read_value = stall_cycles;
      ADDR_EARLY_EXITS: read_value = early_exits;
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

// Register port crossing. The cfg_clk side captures a four-phase request and
// raises a request level, which the core side turns into one access pulse.
// The core side captures the read data and raises its acknowledge, which
// comes back through a second synchronizer. The core side follows the request
// level and not the core reset, so an access that was served before a core
// reset completes once with its data and is never served twice.
module cfg_bridge (
  input             cfg_clk,
  input             cfg_rst_n,
  input             cfg_req,
  input             cfg_we,
  input      [15:0] cfg_addr,
  input      [31:0] cfg_wdata,
  output reg        cfg_ack,
  output reg [31:0] cfg_rdata,

  input             clk,
  input             rst_n,
  output reg        acc_valid,
  output            acc_we,
  output     [15:0] acc_addr,
  output     [31:0] acc_wdata,
  input      [31:0] acc_rdata
);

  // cfg_clk side
  localparam [1:0] CFG_IDLE = 2'd0;
  localparam [1:0] CFG_SETUP = 2'd1;
  localparam [1:0] CFG_WAIT = 2'd2;
  localparam [1:0] CFG_ACK = 2'd3;

  reg        cfg_rst_n_q;
  reg [1:0]  cfg_state;
  reg        request;
  reg        hold_we;
  reg [15:0] hold_addr;
  reg [31:0] hold_wdata;
  wire       ack_sync;
  reg        core_ack;
  reg [31:0] core_rdata;

  always @(posedge cfg_clk) begin
    cfg_rst_n_q <= cfg_rst_n;
  end

  // A new request waits for the acknowledge of the last one to fall, and
  // for the end of a configuration reset.
  wire launch = cfg_rst_n_q && (cfg_state == CFG_IDLE) && cfg_req && !ack_sync;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n_q) begin
      cfg_state <= CFG_IDLE;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      case (cfg_state)
        CFG_IDLE: begin
          if (launch) begin
            cfg_state <= CFG_SETUP;
          end
        end
        // The pin reset reaches this side only after its synchronizer, and a
        // requester that shares the reset drops its request at once and may
        // raise a new one before our reset acts. A request that falls before
        // its acknowledge is therefore dropped here, so that the old
        // acknowledge can never complete a new request.
        CFG_SETUP: begin
          if (cfg_req) begin
            request <= 1'b1;
            cfg_state <= CFG_WAIT;
          end else begin
            cfg_state <= CFG_IDLE;
          end
        end
        CFG_WAIT: begin
          if (!cfg_req) begin
            request <= 1'b0;
            cfg_state <= CFG_IDLE;
          end else if (ack_sync) begin
            request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= core_rdata;
            cfg_state <= CFG_ACK;
          end
        end
        default: begin
          if (!cfg_req) begin
            cfg_ack <= 1'b0;
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // The request fields have no reset. The core can still read them for a
  // few core cycles after a configuration reset drops the request, and
  // clearing them then could corrupt a write in flight. They load only at a
  // launch, outside the reset and with the core side idle.
  always @(posedge cfg_clk) begin
    if (launch) begin
      hold_we <= cfg_we;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  sync_2ff u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // core side
  reg        rst_n_q;
  wire       request_sync;
  reg        served;
  reg        capture;
  reg        captured;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The access pulse must reach the registers outside their reset, and their
  // registered reset lags the input by one cycle, so we check both.
  wire core_ready = rst_n && rst_n_q;

  // The request level clears this side instead of the core reset, so these
  // flops also get a defined value after power-up from the configuration
  // reset.
  always @(posedge clk) begin
    if (!request_sync) begin
      served <= 1'b0;
      acc_valid <= 1'b0;
      capture <= 1'b0;
      captured <= 1'b0;
      core_ack <= 1'b0;
      core_rdata <= 32'd0;
    end else begin
      if (!served && core_ready) begin
        served <= 1'b1;
      end
      acc_valid <= !served && core_ready;
      capture <= acc_valid;
      captured <= capture;
      if (capture) begin
        core_rdata <= acc_rdata;
      end
      if (captured) begin
        core_ack <= 1'b1;
      end
    end
  end

  // Held in cfg_clk registers for the whole access, long before the request
  // reaches the core.
  assign acc_we = hold_we;
  assign acc_addr = hold_addr;
  assign acc_wdata = hold_wdata;

endmodule

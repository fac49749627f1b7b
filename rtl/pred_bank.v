// Prediction buffer, one register file macro with registered pins
module pred_bank (
  input             clk,
  input             we,
  input      [6:0]  waddr,
  input      [63:0] wdata,
  input             re,
  input      [6:0]  raddr,
  output reg [63:0] rdata
);

  reg        we_q;
  reg [6:0]  waddr_q;
  reg [63:0] wdata_q;
  reg        re_q;
  reg [6:0]  raddr_q;
  reg        read_valid_q;
  wire [63:0] macro_rdata;

  // The wrapper has no reset input. The enables are cleared within a cycle of
  // the unit reset because their drivers reset, and the data needs no reset.
  always @(posedge clk) begin
    we_q <= we;
    re_q <= re;
    read_valid_q <= re_q;
  end

  // macro inputs
  always @(posedge clk) begin
    waddr_q <= waddr;
    wdata_q <= wdata;
    raddr_q <= raddr;
  end

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (re_q),
    .raddr_in  (raddr_q),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (we_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}})
  );

  // read data, captured only after a read
  always @(posedge clk) begin
    if (read_valid_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule

// Window bank, one register file macro with registered pins
module win_bank (
  input             clk,
  input             test_enable,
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
  wire        write_input_enable = we;
  wire        read_input_enable = re;
  wire        write_input_clk;
  wire        read_input_clk;
  wire [70:0] write_input_next = we ? {waddr, wdata} : {waddr_q, wdata_q};
  wire [6:0]  read_input_next = re ? raddr : raddr_q;

  clock_gate u_write_input_gate (
    .clk         (clk),
    .enable      (write_input_enable),
    .test_enable (test_enable),
    .gclk        (write_input_clk)
  );

  clock_gate u_read_input_gate (
    .clk         (clk),
    .enable      (read_input_enable),
    .test_enable (test_enable),
    .gclk        (read_input_clk)
  );

  // The registers take their inputs on every gated edge, so that synthesis
  // builds no hold mux behind the gate. The assertions below compare the
  // gates with the load-enable form of each group.
  always @(posedge write_input_clk) begin
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  always @(posedge read_input_clk) begin
    raddr_q <= raddr;
  end

  // macro ports, clocked only for the edges that sample an enable
  wire read_clk;
  wire write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (re_q),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (we_q),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (re_q),
    .raddr_in  (raddr_q),
    .rdata_out (macro_rdata),
    .wclk      (write_clk),
    .wen_in    (we_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}})
  );

  // read data, captured only after a read
  wire        read_data_enable = read_valid_q;
  wire        read_data_clk;
  wire [63:0] read_data_next = read_valid_q ? macro_rdata : rdata;

  clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_data_enable),
    .test_enable (test_enable),
    .gclk        (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    rdata <= macro_rdata;
  end

  // gated groups hold while their gate is closed
  always @(posedge clk) begin
    if (!test_enable && !write_input_enable) begin
      assert (write_input_next === {waddr_q, wdata_q}) else $error("window bank write inputs change behind their closed clock gate");
    end
    if (!test_enable && !read_input_enable) begin
      assert (read_input_next === raddr_q) else $error("window bank read address changes behind its closed clock gate");
    end
    if (!test_enable && !read_data_enable) begin
      assert (read_data_next === rdata) else $error("window bank read data change behind their closed clock gate");
    end
  end

endmodule

// Constant word with a kit tie cell of its own for every bit, so that a metal fix can change it
module tie_bits #(
  parameter WIDTH = 16,
  parameter [WIDTH-1:0] VALUE = {WIDTH{1'b0}}
) (
  output [WIDTH-1:0] value
);

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
      if (VALUE[bit_index]) begin : g_high
        TIEHIx1_ASAP7_75t_R u_tie (
          .H (value[bit_index])
        );
      end else begin : g_low
        TIELOx1_ASAP7_75t_R u_tie (
          .L (value[bit_index])
        );
      end
    end
  endgenerate

endmodule

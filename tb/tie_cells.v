// Models of the kit tie cells in the RTL, for local simulation

module TIEHIx1_ASAP7_75t_R (
  output H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (
  output L
);
  assign L = 1'b0;
endmodule

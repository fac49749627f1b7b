--- a/tb/xcheck/gated_xcheck_tb.sv
+++ b/tb/xcheck/gated_xcheck_tb.sv
@@ -1,7 +1,8 @@
 // Four-state reset check of the gated design: no control output is unknown
 // after reset. This is the locked bench of release 1.1 with the clock gate
 // rules of release 1.3 (macro port gates and register gates); only the gate
-// count and the gate checker differ from it.
+// count and the gate checker differ from it. Release 1.4 reads ID revision 3
+// and keeps write data bit 2 for the freeze bit.
 `timescale 1ns/1ps
 
 // groups of registers without a reset
@@ -44,7 +45,7 @@
   localparam logic [15:0] REG_SUBBLOCKS = 16'h000C;
   localparam logic [15:0] REG_BUSY = 16'h0010;
   localparam logic [15:0] REG_STALL = 16'h0014;
-  localparam logic [31:0] ID_VALUE = 32'h574D_0002;
+  localparam logic [31:0] ID_VALUE = 32'h574D_0003;
 
   // clocks and resets, asserted from time 0
   logic core_clk = 1'b0;
@@ -132,13 +133,13 @@
   endtask
 
   // Registers without a reset. The netlists lack the bits that synthesis
-  // removed as unused (bits 60 to 63 of the window banks' read data and 30
+  // removed as unused (bits 60 to 63 of the window banks' read data and 29
   // bits of the register write data).
   string group_name [GROUPS] = '{"reset copies", "synchronizers", "macro enables", "macro address and data",
                                  "macro read data", "window read data", "register request fields",
                                  "register core side"};
 `ifdef GATE_LEVEL
-  int    expected_bits [GROUPS] = '{16, 8, 24, 624, 488, 360, 19, 37};
+  int    expected_bits [GROUPS] = '{16, 8, 24, 624, 488, 360, 20, 37};
 `else
   int    expected_bits [GROUPS] = '{16, 8, 24, 624, 512, 360, 49, 37};
 `endif

--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -27,7 +27,7 @@
   localparam [15:0] ADDR_BUSY_CYCLES = 16'h0010;
   localparam [15:0] ADDR_STALL_CYCLES = 16'h0014;
   localparam [15:0] ADDR_EARLY_EXITS = 16'h0018;
-  localparam [31:0] ID_VALUE = 32'h574D0002;
+  localparam [31:0] ID_VALUE = 32'h574D0003;
 
   reg rst_n_q;
 
@@ -106,14 +106,17 @@
   wire clear_counters = control_write && acc_wdata[1];
 
   reg sticky_error;
+  reg freeze;
 
   always @(posedge gclk) begin
     if (!rst_n_q) begin
       enable <= 1'b1;
+      freeze <= 1'b0;
       sticky_error <= 1'b0;
     end else begin
       if (control_write) begin
         enable <= acc_wdata[0];
+        freeze <= acc_wdata[2];
       end
       sticky_error <= error_q || (sticky_error && !clear_error);
     end
@@ -121,7 +124,9 @@
 
   // Event counters. Each counter is split into two 16-bit halves, and a
   // flag that the lower half is all ones carries into the upper half, so
-  // that no carry chain is longer than 16 bits.
+  // that no carry chain is longer than 16 bits. While frozen the counters
+  // hold, but their gates still open on events, so that the gate enables
+  // stay as they were before the freeze bit.
   wire [3:0]  count_event = {early_exit_q, stall_q, busy_q, subblock_q};
   wire [31:0] count_value [0:3];
 
@@ -134,7 +139,7 @@
 
       wire [32:0] count_now = {low_ones, high, low};
       wire [32:0] count_next = (!rst_n_q || clear_counters) ? 33'd0 :
-                               count_event[counter] ? {low == 16'hFFFE, low_ones ? high + 16'd1 : high, low + 16'd1} :
+                               (count_event[counter] && !freeze) ? {low == 16'hFFFE, low_ones ? high + 16'd1 : high, low + 16'd1} :
                                count_now;
       wire        counter_clock;
 
@@ -175,7 +180,7 @@
   always @(*) begin
     case (acc_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CONTROL: read_value = {31'd0, enable};
+      ADDR_CONTROL: read_value = {29'd0, freeze, 1'b0, enable};
       ADDR_STATUS: read_value = {30'd0, sticky_error, idle};
       ADDR_SUBBLOCKS: read_value = count_value[0];
       ADDR_BUSY_CYCLES: read_value = count_value[1];

deliberate test bug: the freeze bit resets to 1 and every CONTROL write sets it,
so the counters never count and CONTROL bit 2 always reads 1

--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -111,12 +111,12 @@
   always @(posedge gclk) begin
     if (!rst_n_q) begin
       enable <= 1'b1;
-      freeze <= 1'b0;
+      freeze <= 1'b1;
       sticky_error <= 1'b0;
     end else begin
       if (control_write) begin
         enable <= acc_wdata[0];
-        freeze <= acc_wdata[2];
+        freeze <= 1'b1;
       end
       sticky_error <= error_q || (sticky_error && !clear_error);
     end

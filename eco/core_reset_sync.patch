--- a/rtl/bpu_ahb.v
+++ b/rtl/bpu_ahb.v
@@ -49,7 +49,11 @@
     .q     (ack_sync)
   );
 
-  bpu_sync u_core_reset_sync (
+  // Until the core's state has crossed, the slave takes the core as held in reset, so that a write to a
+  // register behind clk is refused rather than dropped.
+  bpu_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_core_reset_sync (
     .clk   (hclk),
     .rst_n (hresetn),
     .d     (core_reset_state),

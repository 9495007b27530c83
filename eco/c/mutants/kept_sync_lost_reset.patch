--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -143,7 +143,7 @@
 
   rht_sync u_kept_sync (
     .clk   (clk),
-    .rst_n (pixel_reset_released),
+    .rst_n (1'b1),
     .d     (xfer_kept),
     .q     (kept_synced)
   );

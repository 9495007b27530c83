--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -144,7 +144,7 @@
   rht_sync u_kept_sync (
     .clk   (clk),
     .rst_n (pixel_reset_released),
-    .d     (xfer_kept),
+    .d     (1'b0),
     .q     (kept_synced)
   );
 

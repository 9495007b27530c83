--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -160,9 +160,9 @@
 
   always_ff @(posedge clk or negedge pixel_reset_released) begin
     if (!pixel_reset_released) begin
-      xfer_tag <= 1'b0;
+      xfer_tag <= 1'b1;
     end else if (request_fresh && !request) begin
-      xfer_tag <= !kept_synced;
+      xfer_tag <= 1'b1;
     end
   end
 

--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -162,7 +162,7 @@
     if (!pixel_reset_released) begin
       xfer_tag <= 1'b0;
     end else if (request_fresh && !request) begin
-      xfer_tag <= !kept_synced;
+      xfer_tag <= kept_synced;
     end
   end
 

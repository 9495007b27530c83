--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -161,7 +161,7 @@
   always_ff @(posedge clk or negedge pixel_reset_released) begin
     if (!pixel_reset_released) begin
       xfer_tag <= 1'b0;
-    end else if (request_fresh && !request) begin
+    end else if (ack_seen || abort) begin
       xfer_tag <= !kept_synced;
     end
   end

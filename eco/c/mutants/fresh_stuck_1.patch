--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -152,7 +152,7 @@
     if (!pixel_reset_released) begin
       request_fresh <= 1'b1;
     end else if (issue) begin
-      request_fresh <= 1'b0;
+      request_fresh <= 1'b1;
     end else if (!reg_req) begin
       request_fresh <= 1'b1;
     end

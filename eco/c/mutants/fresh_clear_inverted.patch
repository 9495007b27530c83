--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -151,7 +151,7 @@
   always_ff @(posedge clk or negedge pixel_reset_released) begin
     if (!pixel_reset_released) begin
       request_fresh <= 1'b1;
-    end else if (issue) begin
+    end else if (!issue) begin
       request_fresh <= 1'b0;
     end else if (!reg_req) begin
       request_fresh <= 1'b1;

--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -153,7 +153,7 @@
       request_fresh <= 1'b1;
     end else if (issue) begin
       request_fresh <= 1'b0;
-    end else if (!reg_req) begin
+    end else if (reg_req) begin
       request_fresh <= 1'b1;
     end
   end

--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -150,8 +150,6 @@
       request_fresh <= 1'b1;
     end else if (issue) begin
       request_fresh <= 1'b0;
-    end else if (!reg_req) begin
-      request_fresh <= 1'b1;
     end
   end
 

--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -108,7 +108,7 @@
       kept_valid <= 1'b0;
     end else if (access) begin
       kept_tag   <= command_tag;
-      kept_valid <= 1'b1;
+      kept_valid <= 1'b0;
     end
   end
 

--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -107,7 +107,7 @@
       kept_tag   <= 1'b0;
       kept_valid <= 1'b0;
     end else if (access) begin
-      kept_tag   <= command_tag;
+      kept_tag   <= 1'b0;
       kept_valid <= 1'b1;
     end
   end

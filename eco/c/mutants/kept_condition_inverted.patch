--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -106,7 +106,7 @@
     if (!rst_n) begin
       kept_tag   <= 1'b0;
       kept_valid <= 1'b0;
-    end else if (access) begin
+    end else if (!access) begin
       kept_tag   <= command_tag;
       kept_valid <= 1'b1;
     end

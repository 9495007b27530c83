--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -107,12 +107,12 @@
       kept_tag   <= 1'b0;
       kept_valid <= 1'b0;
     end else if (access) begin
-      kept_tag   <= command_tag;
+      kept_tag   <= !command_tag;
       kept_valid <= 1'b1;
     end
   end
 
-  assign repeat_access = kept_valid && command_tag == kept_tag;
+  assign repeat_access = kept_valid && !command_tag == kept_tag;
   assign xfer_kept     = kept_tag;
 
   // ADDRESS DECODE

--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -112,7 +112,7 @@
     end
   end
 
-  assign repeat_access = kept_valid && command_tag == kept_tag;
+  assign repeat_access = 1'b1;
   assign xfer_kept     = kept_tag;
 
   // ADDRESS DECODE

--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -113,7 +113,7 @@
   end
 
   assign repeat_access = kept_valid && command_tag == kept_tag;
-  assign xfer_kept     = kept_tag;
+  assign xfer_kept     = 1'b1;
 
   // ADDRESS DECODE
   logic              write_access;

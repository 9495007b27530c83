--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -112,8 +112,8 @@
     end
   end
 
-  assign repeat_access = kept_valid && command_tag == kept_tag;
-  assign xfer_kept     = kept_tag;
+  assign repeat_access = kept_valid && command_tag == !kept_tag;
+  assign xfer_kept     = !kept_tag;
 
   // ADDRESS DECODE
   logic              write_access;

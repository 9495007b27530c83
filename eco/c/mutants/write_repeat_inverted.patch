--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -122,7 +122,7 @@
   logic              staging_hit;
   logic              staging_open;
 
-  assign write_access = access && command_we && !repeat_access;
+  assign write_access = access && command_we && repeat_access;
 
   for (genvar k = 0; k < N_COMB; k++) begin : g_entry_decode
     assign entry_cmyk_hit[k]  = command_addr == ADDR_ENTRY_BASE + 8'(2 * k);

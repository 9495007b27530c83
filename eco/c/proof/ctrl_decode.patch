--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -198,7 +198,7 @@
   logic flag_error_seen;
   logic staging_locked;
 
-  assign ctrl_write   = write_access && command_addr == ADDR_CTRL;
+  assign ctrl_write   = write_access && command_addr[6:0] == ADDR_CTRL[6:0];
   assign status_write = write_access && command_addr == ADDR_STATUS;
 
   always_ff @(posedge clk or negedge rst_n) begin

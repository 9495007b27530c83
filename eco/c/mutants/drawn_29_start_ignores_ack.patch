--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -60,7 +60,7 @@
   );
 
   logic start;
-  assign start = request_synced && !access && !ack;
+  assign start = request_synced && !access;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin

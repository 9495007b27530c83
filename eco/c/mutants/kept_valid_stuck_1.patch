--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -105,7 +105,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       kept_tag   <= 1'b0;
-      kept_valid <= 1'b0;
+      kept_valid <= 1'b1;
     end else if (access) begin
       kept_tag   <= command_tag;
       kept_valid <= 1'b1;

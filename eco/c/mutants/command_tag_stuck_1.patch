--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -77,7 +77,7 @@
   always_ff @(posedge clk) begin
     if (start) begin
       command_we    <= xfer_we;
-      command_tag   <= xfer_tag;
+      command_tag   <= 1'b1;
       command_addr  <= xfer_addr;
       command_wdata <= xfer_wdata;
     end

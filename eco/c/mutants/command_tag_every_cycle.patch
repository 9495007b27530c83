--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -77,12 +77,15 @@
   always_ff @(posedge clk) begin
     if (start) begin
       command_we    <= xfer_we;
-      command_tag   <= xfer_tag;
       command_addr  <= xfer_addr;
       command_wdata <= xfer_wdata;
     end
   end
 
+  always_ff @(posedge clk) begin
+    command_tag <= xfer_tag;
+  end
+
   always_ff @(posedge clk) begin
     if (access) begin
       rdata_hold <= read_value;

--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -98,20 +98,24 @@
   // not made, and a repeated read is made again. The kept tag changes only
   // in the cycle that raises the acknowledge, and the bridge reads it
   // through a synchronizer.
-  logic kept_tag;
+  logic kept_tag = 1'b1;
   logic kept_valid;
   logic repeat_access;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      kept_tag   <= 1'b0;
       kept_valid <= 1'b0;
     end else if (access) begin
-      kept_tag   <= command_tag;
       kept_valid <= 1'b1;
     end
   end
 
+  always @(posedge clk) begin
+    if (access) begin
+      kept_tag <= command_tag;
+    end
+  end
+
   assign repeat_access = kept_valid && command_tag == kept_tag;
   assign xfer_kept     = kept_tag;
 

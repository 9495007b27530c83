--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -99,15 +99,19 @@
   // in the cycle that raises the acknowledge, and the bridge reads it
   // through a synchronizer.
   logic kept_tag;
-  logic kept_valid;
+  logic kept_valid = 1'b1;
   logic repeat_access;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      kept_tag   <= 1'b0;
-      kept_valid <= 1'b0;
+      kept_tag <= 1'b0;
     end else if (access) begin
-      kept_tag   <= command_tag;
+      kept_tag <= command_tag;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (access) begin
       kept_valid <= 1'b1;
     end
   end

--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -139,7 +139,7 @@
   // it. The abort reset synchronizer clears them, as a pixel reset also
   // clears the register file's kept tag.
   logic kept_synced;
-  logic request_fresh;
+  logic request_fresh = 1'b0;
 
   rht_sync u_kept_sync (
     .clk   (clk),
@@ -148,10 +148,8 @@
     .q     (kept_synced)
   );
 
-  always_ff @(posedge clk or negedge pixel_reset_released) begin
-    if (!pixel_reset_released) begin
-      request_fresh <= 1'b1;
-    end else if (issue) begin
+  always @(posedge clk) begin
+    if (issue) begin
       request_fresh <= 1'b0;
     end else if (!reg_req) begin
       request_fresh <= 1'b1;

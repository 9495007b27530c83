--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -89,6 +89,7 @@
     end else begin
       unique case (state)
         IDLE: begin
+          ack_out <= 1'b0;
           if (issue) begin
             state   <= REQUEST;
             request <= 1'b1;
@@ -110,7 +111,6 @@
         DONE: begin
           if (!reg_req) begin
             state   <= IDLE;
-            ack_out <= 1'b0;
           end
         end
       endcase

--- a/tb/rht_access_checks.sv
+++ b/tb/rht_access_checks.sv
@@ -1,4 +1,6 @@
-module rht_access_checks (
+module rht_access_checks #(
+  parameter bit TAGS = 1'b1             // 0 on the released RTL, which has no access tags
+) (
   input logic        cfg_clk,
   input logic        pix_clk,
   input logic        pix_rst_n,
@@ -13,7 +15,13 @@
   input logic [2:0]  bridge_state,
   input logic        bridge_issue,
   input logic        bridge_request,
-  input logic        making,
+  input logic        access,
+  input logic        write_access,
+  input logic        repeat_access,
+  input logic        command_tag,
+  input logic        kept_tag,
+  input logic        kept_valid,
+  input logic        request_fresh,
   input logic        command_we,
   input logic [7:0]  command_addr,
   input logic [31:0] command_wdata
@@ -30,6 +38,10 @@
   int unsigned withdrawn_accesses;
   int unsigned made_times [0:3];        // accesses by their count of makings, 3 and more in the last
   int unsigned short_repeats;
+  int unsigned repeated_writes;         // acknowledged without a making
+  int unsigned repeated_reads;
+  int unsigned fresh_edges;
+  int unsigned kept_edges;
   int unsigned largest;
   int unsigned errors;
 
@@ -50,6 +62,7 @@
   int unsigned epoch_makings;
   int unsigned epoch_first_issue;
   int unsigned epoch_held_issue;        // last request before the abort, 0 for none
+  int unsigned epoch_taken_issue;       // request of the last making or repeat, 0 for none
   bit          epoch_short;
   int unsigned previous_epoch_makings;
   realtime     fall_time;
@@ -58,6 +71,13 @@
   realtime     last_cfg_edge;
   realtime     cfg_period;
 
+  // REVISION C
+  bit          request_low_seen;        // reg_req low at an edge, no issue since
+  bit          ack_fall_due;
+  int unsigned cfg_edges_since_reset;   // cfg_clk edges since cfg_rst_n was last low
+  bit          expected_valid;
+  logic        expected_tag;
+
   initial begin
     phase = NO_ACCESS;
     accesses = 0;
@@ -65,6 +85,15 @@
     withdrawn_accesses = 0;
     made_times = '{default: 0};
     short_repeats = 0;
+    repeated_writes = 0;
+    repeated_reads = 0;
+    fresh_edges = 0;
+    kept_edges = 0;
+    request_low_seen = 1'b0;
+    ack_fall_due = 1'b0;
+    cfg_edges_since_reset = 1000;
+    expected_valid = 1'b0;
+    expected_tag = 1'b0;
     largest = 0;
     errors = 0;
     epoch_makings = 0;
@@ -118,6 +147,7 @@
     epoch_makings = 0;
     epoch_first_issue = 0;
     epoch_held_issue = 0;
+    epoch_taken_issue = 0;
     previous_epoch_makings = 0;
     if ($isunknown({reg_we, reg_addr}) || (reg_we && $isunknown(reg_wdata))) begin
       report($sformatf("%s: command unknown", describe()));
@@ -130,6 +160,28 @@
     end
     last_cfg_edge = $realtime;
     edges_since_fall++;
+    if (cfg_rst_n !== 1'b1) begin
+      cfg_edges_since_reset = 0;
+    end else if (cfg_edges_since_reset < 1000) begin
+      cfg_edges_since_reset++;
+    end
+
+    if (ack_fall_due && reg_ack === 1'b1) begin
+      report("reg_ack still high a cycle after the edge that saw reg_req low");
+    end
+    ack_fall_due = 1'b0;
+
+    if (TAGS && request_low_seen) begin
+      fresh_edges++;
+      if (request_fresh !== 1'b1) begin
+        report($sformatf("request_fresh is %b, but reg_req was low at an edge with no issue since", request_fresh));
+      end
+    end
+    if (bridge_issue === 1'b1) begin
+      request_low_seen = 1'b0;
+    end else if (reg_req === 1'b0) begin
+      request_low_seen = 1'b1;
+    end
 
     if (cfg_rst_n === 1'b1 && $isunknown({reg_req, reg_ack})) begin
       report("reg_req or reg_ack unknown");
@@ -142,17 +194,27 @@
         end
         OPEN: begin
           if (!reg_req) begin
-            if (!cfg_reset_seen) begin
-              report($sformatf("%s: reg_req fell before reg_ack with no cfg reset", describe()));
+            // The host may lower reg_req while cfg_rst_n is low or in the
+            // first cycle after it rises, so the edge that sees it low is
+            // one in the reset or the first after it, also for a reset
+            // before the first edge that saw the request.
+            if (cfg_edges_since_reset > 1) begin
+              report($sformatf("%s: reg_req fell before reg_ack %0s", describe(),
+                               cfg_edges_since_reset < 1000 ? "after the first cycle that follows a cfg reset"
+                                                            : "with no cfg reset"));
             end
             phase = WITHDRAWN;
             withdrawn_accesses++;
             crossed_accesses += crossed;
           end
         end
+        // A host on cfg_clk may raise its next request on the edge that
+        // lowers reg_ack, so the access closes on the edge that sees reg_req
+        // low, and reg_ack must be low by the next edge.
         ACKED: begin
-          if (!reg_req && reg_ack === 1'b0) begin
+          if (!reg_req) begin
             phase = CLOSED;
+            ack_fall_due = 1'b1;
           end
         end
         default: report("the checker's own phase is unknown");
@@ -180,6 +242,7 @@
   end
 
   always @(negedge cfg_rst_n) begin
+    cfg_edges_since_reset = 0;
     if (phase == OPEN) begin
       cfg_reset_seen = 1'b1;
     end
@@ -219,6 +282,7 @@
     epoch_first_issue = 0;
     epoch_short = 1'b0;
     epoch_held_issue = 0;
+    epoch_taken_issue = 0;
     if (phase == OPEN || phase == WITHDRAWN) begin
       epoch_held_issue = bridge_request === 1'b1 ? issues : 0;
       resets++;
@@ -233,6 +297,21 @@
   end
 
   // MAKINGS ON THE PIXEL SIDE
+  // A repeated write is acknowledged without being made. A repeated read is
+  // made again, which changes nothing, so only its first making counts.
+  logic making;
+
+  assign making = write_access || (access && !command_we && !repeat_access);
+
+  // The pixel side takes each request of the bridge once, as a making or
+  // a repeat. Only a pixel reset lets the request in flight be taken again.
+  function automatic void take_request();
+    if (issues != 0 && issues == epoch_taken_issue) begin
+      report($sformatf("%s: the register file took one request of the bridge twice", describe()));
+    end
+    epoch_taken_issue = issues;
+  endfunction
+
   function automatic void count_making();
     if (command_we !== access_we || command_addr !== access_addr
         || (access_we && command_wdata !== access_wdata)) begin
@@ -242,6 +321,7 @@
     if (issues == 0) begin
       report($sformatf("%s: made before the bridge requested it", describe()));
     end
+    take_request();
     makings++;
 
     // A pixel reset under three cfg_clk cycles can end before the abort
@@ -260,6 +340,31 @@
     epoch_makings++;
   endfunction
 
+  // A repeat is the same access issued again after a making of it since
+  // the last pixel reset, which cleared the kept tag.
+  function automatic void count_repeat();
+    if (command_we) begin
+      repeated_writes++;
+    end else begin
+      repeated_reads++;
+    end
+    if (phase != OPEN) begin
+      report($sformatf("the register file took %0s %02h for a repeat with no host access open",
+                       command_we ? "a write to" : "a read of", command_addr));
+    end else if (command_we !== access_we || command_addr !== access_addr
+                 || (access_we && command_wdata !== access_wdata)) begin
+      report($sformatf("%s: the register file took %0s %02h for a repeat of it", describe(),
+                       command_we ? "a write to" : "a read of", command_addr));
+    end else if (epoch_makings == 0) begin
+      report($sformatf("%s: taken for a repeat with no making of it since the last pixel reset", describe()));
+    end else if (epoch_makings == 1 && epoch_short && epoch_held_issue != 0
+                 && epoch_first_issue == epoch_held_issue && issues == epoch_first_issue + 1) begin
+      report($sformatf("%s: the request issued again after a short pixel reset was taken for a repeat of its making on the reset register file",
+                       describe()));
+    end
+    take_request();
+  endfunction
+
   always @(posedge pix_clk) begin
     if (pixel_rst_n === 1'b1) begin
       if ($isunknown(making)) begin
@@ -271,12 +376,33 @@
           default: report($sformatf("the register file made %0s %02h with no host access open",
                                     command_we ? "a write to" : "a read of", command_addr));
         endcase
+      end else if (access === 1'b1) begin
+        count_repeat();
       end
     end else if (pix_rst_n === 1'b1 && $isunknown(pixel_rst_n)) begin
       report("the pixel domain's reset is unknown");
     end
   end
 
+  // KEPT TAG
+  // The register file keeps the tag of the last access it made, read or
+  // write, until a pixel reset clears it.
+  always @(posedge pix_clk) begin
+    if (TAGS && pixel_rst_n === 1'b1) begin
+      kept_edges++;
+      if (kept_valid !== expected_valid || (expected_valid && kept_tag !== expected_tag)) begin
+        report($sformatf("kept tag %b (valid %b), but the last access made since the pixel reset carried %0s",
+                         kept_tag, kept_valid, expected_valid ? $sformatf("%b", expected_tag) : "none"));
+      end
+      if (access === 1'b1) begin
+        expected_valid = 1'b1;
+        expected_tag = command_tag;
+      end
+    end else begin
+      expected_valid = 1'b0;
+    end
+  end
+
   // SUMMARY
   final begin
     if (phase == WITHDRAWN) begin
@@ -288,13 +414,15 @@
     if (accesses == 0) begin
       report("no host access was seen");
     end
-    $display("ACCESS CHECKS %0s: %0d accesses, %0d across a pixel reset, %0d withdrawn by a cfg reset, largest count %0d (made 0, 1, 2, 3 or more times: %0d, %0d, %0d, %0d), %0d repeated after a short pixel reset, %0d errors",
+    $display("ACCESS CHECKS %0s: %0d accesses, %0d across a pixel reset, %0d withdrawn by a cfg reset, largest count %0d (made 0, 1, 2, 3 or more times: %0d, %0d, %0d, %0d), %0d repeated after a short pixel reset, %0d repeated writes and %0d repeated reads, request_fresh checked at %0d cfg_clk edges and the kept tag at %0d pix_clk edges, %0d errors",
              errors == 0 ? "PASS" : "FAIL", accesses, crossed_accesses, withdrawn_accesses, largest,
-             made_times[0], made_times[1], made_times[2], made_times[3], short_repeats, errors);
+             made_times[0], made_times[1], made_times[2], made_times[3], short_repeats,
+             repeated_writes, repeated_reads, fresh_edges, kept_edges, errors);
   end
 
 endmodule
 
+`ifndef RELEASED_BRIDGE
 bind regulus_ht rht_access_checks u_access_checks (
   .cfg_clk       (cfg_clk),
   .pix_clk       (pix_clk),
@@ -310,8 +438,15 @@
   .bridge_state  (u_reg_bridge.state),
   .bridge_issue  (u_reg_bridge.issue),
   .bridge_request(u_reg_bridge.request),
-  .making        (u_regs.access),
+  .access        (u_regs.access),
+  .write_access  (u_regs.write_access),
+  .repeat_access (u_regs.repeat_access),
+  .command_tag   (u_regs.command_tag),
+  .kept_tag      (u_regs.kept_tag),
+  .kept_valid    (u_regs.kept_valid),
+  .request_fresh (u_reg_bridge.request_fresh),
   .command_we    (u_regs.command_we),
   .command_addr  (u_regs.command_addr),
   .command_wdata (u_regs.command_wdata)
 );
+`endif

--- a/rtl/regulus_ht.sv
+++ b/rtl/regulus_ht.sv
@@ -39,6 +39,8 @@
 
   logic                 xfer_req;
   logic                 xfer_we;
+  logic                 xfer_tag;
+  logic                 xfer_kept;
   logic [7:0]           xfer_addr;
   logic [31:0]          xfer_wdata;
   logic                 xfer_ack;
@@ -130,8 +132,10 @@
     .reg_rdata (reg_rdata),
     .xfer_req  (xfer_req),
     .xfer_we   (xfer_we),
+    .xfer_tag  (xfer_tag),
     .xfer_addr (xfer_addr),
     .xfer_wdata(xfer_wdata),
+    .xfer_kept (xfer_kept),
     .xfer_ack  (xfer_ack),
     .xfer_rdata(xfer_rdata)
   );
@@ -143,8 +147,10 @@
     .rst_n        (rst_n),
     .xfer_req     (xfer_req),
     .xfer_we      (xfer_we),
+    .xfer_tag     (xfer_tag),
     .xfer_addr    (xfer_addr),
     .xfer_wdata   (xfer_wdata),
+    .xfer_kept    (xfer_kept),
     .xfer_ack     (xfer_ack),
     .xfer_rdata   (xfer_rdata),
     .enable       (enable),
--- a/rtl/rht_reg_bridge.sv
+++ b/rtl/rht_reg_bridge.sv
@@ -14,8 +14,10 @@
 
   output logic        xfer_req,
   output logic        xfer_we,
+  output logic        xfer_tag,
   output logic [7:0]  xfer_addr,
   output logic [31:0] xfer_wdata,
+  input  logic        xfer_kept,
   input  logic        xfer_ack,
   input  logic [31:0] xfer_rdata
 );
@@ -149,6 +151,45 @@
     end
   end
 
+  // ACCESS TAG
+  // A new access takes the complement of the tag that the register file
+  // kept from the last access it made, and a request held through a cfg
+  // reset is issued again with its own tag. A bridge that toggled its own
+  // tag would give the access after a withdrawn one the kept tag again.
+  // The tag follows the kept tag while a new access waits and no request is
+  // up, rather than loading on issue, because a cfg reset that falls on a
+  // clock edge can cut issue after request_fresh has taken it.
+  // A cfg reset leaves these registers as they are, so that they see through
+  // it. The abort reset synchronizer clears them, as a pixel reset also
+  // clears the register file's kept tag.
+  logic kept_synced;
+  logic request_fresh;
+
+  rht_sync u_kept_sync (
+    .clk   (clk),
+    .rst_n (pixel_reset_released),
+    .d     (xfer_kept),
+    .q     (kept_synced)
+  );
+
+  always_ff @(posedge clk or negedge pixel_reset_released) begin
+    if (!pixel_reset_released) begin
+      request_fresh <= 1'b1;
+    end else if (issue) begin
+      request_fresh <= 1'b0;
+    end else if (!reg_req) begin
+      request_fresh <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge pixel_reset_released) begin
+    if (!pixel_reset_released) begin
+      xfer_tag <= 1'b0;
+    end else if (request_fresh && !request) begin
+      xfer_tag <= !kept_synced;
+    end
+  end
+
   // HOLDING REGISTERS
   logic [31:0] rdata_hold;
 
--- a/rtl/rht_regs.sv
+++ b/rtl/rht_regs.sv
@@ -7,8 +7,10 @@
 
   input  logic                 xfer_req,
   input  logic                 xfer_we,
+  input  logic                 xfer_tag,
   input  logic [7:0]           xfer_addr,
   input  logic [31:0]          xfer_wdata,
+  output logic                 xfer_kept,
   output logic                 xfer_ack,
   output logic [31:0]          xfer_rdata,
 
@@ -44,6 +46,7 @@
   logic        access;
   logic        ack;
   logic        command_we;
+  logic        command_tag;
   logic [7:0]  command_addr;
   logic [31:0] command_wdata;
   logic [31:0] read_value;
@@ -74,6 +77,7 @@
   always_ff @(posedge clk) begin
     if (start) begin
       command_we    <= xfer_we;
+      command_tag   <= xfer_tag;
       command_addr  <= xfer_addr;
       command_wdata <= xfer_wdata;
     end
@@ -88,6 +92,29 @@
   assign xfer_ack   = ack;
   assign xfer_rdata = rdata_hold;
 
+  // REPEATED ACCESS
+  // An access that carries the tag of the last access made is a request that
+  // the host held through a cfg reset. A repeated write is acknowledged but
+  // not made, and a repeated read is made again. The kept tag changes only
+  // in the cycle that raises the acknowledge, and the bridge reads it
+  // through a synchronizer.
+  logic kept_tag;
+  logic kept_valid;
+  logic repeat_access;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      kept_tag   <= 1'b0;
+      kept_valid <= 1'b0;
+    end else if (access) begin
+      kept_tag   <= command_tag;
+      kept_valid <= 1'b1;
+    end
+  end
+
+  assign repeat_access = kept_valid && command_tag == kept_tag;
+  assign xfer_kept     = kept_tag;
+
   // ADDRESS DECODE
   logic              write_access;
   logic [N_COMB-1:0] entry_cmyk_hit;
@@ -95,7 +122,7 @@
   logic              staging_hit;
   logic              staging_open;
 
-  assign write_access = access && command_we;
+  assign write_access = access && command_we && !repeat_access;
 
   for (genvar k = 0; k < N_COMB; k++) begin : g_entry_decode
     assign entry_cmyk_hit[k]  = command_addr == ADDR_ENTRY_BASE + 8'(2 * k);

--- a/rtl/regulus_ht.sv
+++ b/rtl/regulus_ht.sv
@@ -147,7 +147,7 @@
     .rst_n        (rst_n),
     .xfer_req     (xfer_req),
     .xfer_we      (xfer_we),
-    .xfer_tag     (xfer_tag),
+    .xfer_tag     (!xfer_tag),
     .xfer_addr    (xfer_addr),
     .xfer_wdata   (xfer_wdata),
     .xfer_kept    (xfer_kept),

diff --git a/rtl/top/fpv_apb_bridge.v b/rtl/top/fpv_apb_bridge.v
--- a/rtl/top/fpv_apb_bridge.v
+++ b/rtl/top/fpv_apb_bridge.v
@@ -6,6 +6,7 @@ module fpv_apb_bridge (
   input  wire        rst_apb_n,
   input  wire        rst_core_n,
   input  wire        rst_apb_sync_n,
+  input  wire        rst_core_sync_n,
   input  wire        test_mode,
 
   input  wire        req_start,
@@ -29,7 +30,7 @@ module fpv_apb_bridge (
 
   wire link_rst_n;
   wire link_apb_rst_n;
-  wire link_core_rst_n;
+  wire pair_core_rst_n;
   wire ack_toggle;
   wire ack_sync;
 
@@ -37,7 +38,7 @@ module fpv_apb_bridge (
   reg req_toggle;
   reg ack_seen;
 
-  // Either domain's reset clears both ends of the crossing
+  // Either domain's reset takes the link down
   assign link_rst_n = rst_apb_n & rst_core_n;
 
   fpv_reset_sync u_rst_link_apb (
@@ -47,11 +48,14 @@ module fpv_apb_bridge (
     .rst_out_n (link_apb_rst_n)
   );
 
+  // The toggle pairs and the words that they qualify are cleared at both ends by the APB reset
+  // alone. A core reset must not clear them, or one end could take the other's clear for a toggle
+  // and answer an access that the core never carried out.
   fpv_reset_sync u_rst_link_core (
     .clk       (clk_core),
-    .rst_in_n  (link_rst_n),
+    .rst_in_n  (rst_apb_n),
     .test_mode (test_mode),
-    .rst_out_n (link_core_rst_n)
+    .rst_out_n (pair_core_rst_n)
   );
 
   // Report the link state to the slave through a synchronizer, because the link reset asserts
@@ -72,8 +76,8 @@ module fpv_apb_bridge (
   );
 
   // Toggle one request per access
-  always @(posedge clk_apb or negedge link_apb_rst_n) begin
-    if (!link_apb_rst_n) begin
+  always @(posedge clk_apb or negedge rst_apb_sync_n) begin
+    if (!rst_apb_sync_n) begin
       req_toggle <= 1'b0;
     end else if (req_start) begin
       req_toggle <= ~req_toggle;
@@ -83,13 +87,13 @@ module fpv_apb_bridge (
   // Detect the returning acknowledge
   fpv_sync_bit u_sync_ack (
     .clk   (clk_apb),
-    .rst_n (link_apb_rst_n),
+    .rst_n (rst_apb_sync_n),
     .d     (ack_toggle),
     .q     (ack_sync)
   );
 
-  always @(posedge clk_apb or negedge link_apb_rst_n) begin
-    if (!link_apb_rst_n) begin
+  always @(posedge clk_apb or negedge rst_apb_sync_n) begin
+    if (!rst_apb_sync_n) begin
       ack_seen <= 1'b0;
     end else begin
       ack_seen <= ack_sync;
@@ -100,7 +104,8 @@ module fpv_apb_bridge (
 
   fpv_apb_core u_core (
     .clk        (clk_core),
-    .rst_n      (link_core_rst_n),
+    .rst_n      (pair_core_rst_n),
+    .core_rst_n (rst_core_sync_n),
     .req_toggle (req_toggle),
     .req_write  (req_write),
     .req_addr   (req_addr),
diff --git a/rtl/top/fpv_apb_core.v b/rtl/top/fpv_apb_core.v
--- a/rtl/top/fpv_apb_core.v
+++ b/rtl/top/fpv_apb_core.v
@@ -3,6 +3,7 @@
 module fpv_apb_core (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        core_rst_n,
 
   input  wire        req_toggle,
   input  wire        req_write,
@@ -24,6 +25,8 @@ module fpv_apb_core (
 
   wire req_sync;
 
+  wire access_rst_n;
+
   reg req_seen;
   reg awaiting;
 
@@ -48,30 +51,47 @@ module fpv_apb_core (
     end
   end
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      req_seen   <= 1'b0;
-      awaiting   <= 1'b0;
-      ack_toggle <= 1'b0;
-      acc_valid  <= 1'b0;
-      rsp_rdata  <= 32'd0;
-      rsp_err    <= 1'b0;
+  // A core reset drops the access in hand but leaves the toggle pairs and the answer words
+  assign access_rst_n = rst_n & core_rst_n;
+
+  always @(posedge clk or negedge access_rst_n) begin
+    if (!access_rst_n) begin
+      awaiting  <= 1'b0;
+      acc_valid <= 1'b0;
     end else begin
       acc_valid <= issue;
 
       if (issue) begin
-        req_seen <= req_sync;
         awaiting <= 1'b1;
       end
 
-      // Hold the answer and acknowledge
       if (acc_done && awaiting) begin
-        awaiting   <= 1'b0;
-        rsp_rdata  <= acc_rdata;
-        rsp_err    <= acc_err;
-        ack_toggle <= ~ack_toggle;
+        awaiting <= 1'b0;
       end
     end
   end
 
+  // Follow the request synchronizer while the core is in reset, so that a request that arrives
+  // then is dropped and none is replayed when the reset ends
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      req_seen <= 1'b0;
+    end else if (issue || !core_rst_n) begin
+      req_seen <= req_sync;
+    end
+  end
+
+  // Hold the answer and acknowledge
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ack_toggle <= 1'b0;
+      rsp_rdata  <= 32'd0;
+      rsp_err    <= 1'b0;
+    end else if (acc_done && awaiting) begin
+      rsp_rdata  <= acc_rdata;
+      rsp_err    <= acc_err;
+      ack_toggle <= ~ack_toggle;
+    end
+  end
+
 endmodule
diff --git a/rtl/top/fpv_top.v b/rtl/top/fpv_top.v
--- a/rtl/top/fpv_top.v
+++ b/rtl/top/fpv_top.v
@@ -449,6 +449,7 @@ module fpv_top (
     .rst_apb_n      (rst_apb_n),
     .rst_core_n     (rst_core_n),
     .rst_apb_sync_n (rst_apb_sync_n),
+    .rst_core_sync_n(rst_core_sync_n),
     .test_mode      (test_mode),
     .req_start      (req_start),
     .req_write      (req_write),

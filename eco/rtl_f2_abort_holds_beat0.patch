--- a/rtl/chain/fpv_chain.v
+++ b/rtl/chain/fpv_chain.v
@@ -127,6 +127,7 @@
   wire        abort;
   wire [1:0]  abort_tag;
   wire [1:0]  abort_segment;
+  wire        cancel_now;
   wire        cancel;
 
   fpv_round_timeline #(
@@ -168,6 +169,7 @@
     .abort          (abort),
     .abort_tag      (abort_tag),
     .abort_segment  (abort_segment),
+    .cancel_now     (cancel_now),
     .cancel         (cancel)
   );
 
@@ -293,6 +295,7 @@
     .dump_first    (dump_first),
     .segment_tag   (segment_tag),
     .segment       (segment),
+    .cancel_now    (cancel_now),
     .cancel        (cancel),
     .missed        (missed),
     .abort         (abort),
--- a/rtl/chain/fpv_report.v
+++ b/rtl/chain/fpv_report.v
@@ -8,6 +8,7 @@
   input  wire        dump_first,
   input  wire [1:0]  segment_tag,
   input  wire [1:0]  segment,
+  input  wire        cancel_now,
   input  wire        cancel,
   input  wire        missed,
   input  wire        abort,
@@ -105,7 +106,9 @@
   reg         scheduled;
   reg  [7:0]  timer;
 
-  wire        start_segment = scheduled & (timer == REPORT_DELAY - 8'd1);
+  // Hold beat 0 back when the round aborts in this cycle or the one before. The registered
+  // cancel comes a cycle after the abort, too late for a report that is due now.
+  wire        start_segment = scheduled & (timer == REPORT_DELAY - 8'd1) & ~cancel_now & ~cancel;
   wire        near_segment = scheduled & (timer >= REPORT_DELAY - 8'd4);
 
   always @(posedge clk or negedge rst_n) begin
--- a/rtl/chain/fpv_round_timeline.v
+++ b/rtl/chain/fpv_round_timeline.v
@@ -39,6 +39,7 @@
   output reg        abort,
   output reg  [1:0] abort_tag,
   output reg  [1:0] abort_segment,
+  output wire       cancel_now,
   output reg        cancel
 );
 
@@ -93,6 +94,7 @@
   assign window_clear = abort_now | store_start;
   assign dump_start = store_start | (clear_pending & ~in_round & ~dump_busy);
   assign dump_store = store_start;
+  assign cancel_now = abort_now & segment_live;
 
   // Count words, rows and segments
   always @(posedge clk or negedge rst_n) begin
@@ -243,7 +245,7 @@
     end else begin
       missed <= miss;
       abort <= abort_now;
-      cancel <= abort_now & segment_live;
+      cancel <= cancel_now;
       if (abort_now) begin
         abort_tag <= round_tag;
         abort_segment <= current_segment;

Starts a clearing dump after every abort, also when the segment's own dump has already cleared the array. The
next round's strobe, one to three words after an abort in the last gap words of segment 3, then comes during
that dump and is missed, so the case f4_abort_last_gap of the bench run sign_flow must fail.

--- a/rtl/chain/fpv_round_timeline.v
+++ b/rtl/chain/fpv_round_timeline.v
@@ -182,7 +182,7 @@
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clear_pending <= 1'b1;
-    end else if (abort_now & dirty) begin
+    end else if (abort_now) begin
       clear_pending <= 1'b1;
     end else if (dump_start & ~store_start) begin
       clear_pending <= 1'b0;

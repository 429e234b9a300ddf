Clears the skip flag's exemption in the cycle after a flush instead of in the flush cycle. A chain whose flag took a mark before the flush then keeps the flag clear for a strobe that it pops in the cycle after the flush, so the case f6_exempt_flush_edge of run sign_flow must fail.

--- a/rtl/chain/fpv_round_timeline.v
+++ b/rtl/chain/fpv_round_timeline.v
@@ -203,7 +203,6 @@
       skip <= miss;
       drop <= 1'b0;
       skip_left <= 14'd0;
-      skip_exempt <= 1'b0;
     end else begin
       if (abort_now) begin
         drop <= 1'b1;

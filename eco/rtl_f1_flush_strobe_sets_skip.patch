--- a/rtl/chain/fpv_round_timeline.v
+++ b/rtl/chain/fpv_round_timeline.v
@@ -194,7 +194,9 @@
       drop <= 1'b0;
       skip_left <= 14'd0;
     end else if (flush) begin
-      skip <= 1'b0;
+      // A strobe missed in the flush cycle sets the flag like any other missed strobe, because
+      // the signs of its round can still arrive after the flush.
+      skip <= miss;
       drop <= 1'b0;
       skip_left <= 14'd0;
     end else begin

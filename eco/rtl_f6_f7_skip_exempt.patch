--- a/rtl/chain/fpv_round_timeline.v
+++ b/rtl/chain/fpv_round_timeline.v
@@ -56,6 +56,7 @@
   reg        skip;
   reg        drop;
   reg  [13:0] skip_left;
+  reg        skip_exempt;
   reg        dirty;
   reg        clear_pending;
   reg        segment_live;
@@ -195,12 +196,14 @@
       skip <= 1'b0;
       drop <= 1'b0;
       skip_left <= 14'd0;
+      skip_exempt <= 1'b0;
     end else if (flush) begin
       // A strobe missed in the flush cycle sets the flag like any other missed strobe, because
       // the signs of its round can still arrive after the flush.
       skip <= miss;
       drop <= 1'b0;
       skip_left <= 14'd0;
+      skip_exempt <= 1'b0;
     end else begin
       if (abort_now) begin
         drop <= 1'b1;
@@ -223,10 +226,16 @@
         skip_left <= skip_left - 14'd1;
       end
 
-      // Leave the flag clear for a strobe missed while entries of the round that the flag took
-      // are still to come, because that strobe is the round's own. Setting it again after a
-      // stray strobe would drop every later round.
-      if (miss & (skip_left == 14'd0)) begin
+      // Exempt a strobe missed while at most 32 entries after the mark that the flag took have
+      // been dropped: it is that round's own strobe, since a queue that takes no signs stops at
+      // 30 entries. Bit 5 of the count clears in the cycle after the 32nd entry is dropped, and
+      // the exemption one cycle later. A flush clears it in its own cycle, so that a strobe in
+      // the cycle after a flush sets the flag.
+      skip_exempt <= skip_pop | (skip_exempt & skip_left[5]);
+
+      // Set the flag for any other missed strobe, but not for one missed in the cycle in which
+      // the flag takes its mark, which is that round's strobe too
+      if (miss & ~skip_exempt & ~skip_pop) begin
         skip <= 1'b1;
       end else if (skip_pop) begin
         skip <= 1'b0;

--- a/tb/fpv_tb.sv
+++ b/tb/fpv_tb.sv
@@ -2617,6 +2617,64 @@
     end
   endtask
 
+  // ---------------------------------------------------------------- aborts around a report's beat 0
+
+  // Beat 0 of a segment report leaves REPORT_DELAY cycles after the first dump cycle, which is the cycle
+  // after the chain pops the gap word TAPS/4 - 2. With clk_rx at the core's rate the words pop in
+  // consecutive cycles, so a hole in place of word w aborts the round in the cycle in which word w + 1
+  // would have popped.
+  localparam int REPORT_DELAY = 224;
+
+  // One chain of each round aborts a given number of cycles before beat 0 of its report of one segment.
+  // One or more cycles before, the report is withdrawn and the chain is missing from that segment on. At
+  // beat 0 or later, the report has left, and the chain is missing from the next segment on.
+  task automatic run_abort_beat0_case();
+    int befores [5];
+    round_plan plan;
+    befores = '{3, 2, 1, 0, -1};
+    case_open("f2_abort_beat0");
+    for (int k = 0; k < 5; k++) begin
+      int chain;
+      int segment;
+      int beat0;
+      int hole;
+      bit withdrawn;
+      chain = k % 4;
+      segment = k % 3;
+      beat0 = segment * segment_words(1) + 128 + TAPS / 4 - 2 + 1 + REPORT_DELAY;
+      hole = beat0 - befores[k] - 1;
+      withdrawn = befores[k] >= 1;
+      plan = quiet_plan(1);
+      for (int s = segment; s < 4; s++) begin
+        plan.present[s][chain] = (s == segment) && !withdrawn;
+      end
+      plan.intend(REASON_MISSING);
+      note($sformatf("round %0d: chain %0d aborts %0d cycle%s %s beat 0 of its segment %0d report, which %s",
+                     next_round_number, chain, (befores[k] < 0) ? -befores[k] : befores[k],
+                     (befores[k] == 1 || befores[k] == -1) ? "" : "s", (befores[k] < 0) ? "after" : "before",
+                     segment, withdrawn ? "is withdrawn" : "leaves"));
+      issue_round(plan, 1);
+      launch_aligned(plan);
+      rx_queue[chain][rx_queue[chain].size() - plan.words[chain].size() + hole].valid = 0;
+      if (plan.verdict[7:6] != 2'(withdrawn ? segment : segment + 1) || plan.verdict[5:4] != 2'(chain)) begin
+        fail($sformatf("bench: model gives %s for the abort of round %0d", verdict_text(plan.verdict),
+                       plan.params.number));
+      end
+    end
+    wait_verdict(int'(plan.params.number), 20000);
+    wait_rx_idle();
+    repeat (400) @(posedge clk_core);
+    event_check(32'h0F0, "aborts around beat 0");
+
+    // A clean round once the last abort is over
+    plan = quiet_plan(1);
+    plan.intend(REASON_ACCEPT);
+    issue_round(plan, 1);
+    launch_aligned(plan);
+    wait_verdict(int'(plan.params.number), 20000);
+    case_close();
+  endtask
+
   task automatic run_backpressure();
     round_plan plans[$];
     round_plan more[$];
@@ -2703,6 +2761,7 @@
     @(posedge clk_core);
     #(SKEW);
     res_ready = 1;
+    run_abort_beat0_case();
     finish_checks(32'd0, "backpressure");
   endtask
 

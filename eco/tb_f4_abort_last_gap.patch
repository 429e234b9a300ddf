--- a/tb/fpv_tb.sv
+++ b/tb/fpv_tb.sv
@@ -2093,6 +2093,76 @@
     case_close();
   endtask
 
+  // ---------------------------------------------------------------- aborts in the last gap words
+
+  // Rounds at L = 1 back to back, in which some chains lose one of the last gap words of segment 3, so that
+  // the next word aborts the round. The dump of segment 3 has already cleared the array, so no clearing
+  // dump follows, and the next round's strobe, one to three words after the abort, is taken.
+  task automatic run_abort_last_gap_case();
+    int holes [3];
+    logic [3:0] aborting [3];
+    round_plan plans [$];
+    logic [31:0] readback_before;
+    logic [31:0] readback_after;
+    holes = '{2, 3, 4};
+    aborting = '{4'b1111, 4'b0010, 4'b0101};
+    case_open("f4_abort_last_gap");
+    for (int k = 0; k < 4; k++) begin
+      plans.push_back(quiet_plan(1));
+      if (k < 3) begin
+        for (int c = 0; c < 4; c++) begin
+          plans[k].present[3][c] = !aborting[k][c];
+        end
+        plans[k].intend(REASON_MISSING);
+      end else begin
+        plans[k].intend(REASON_ACCEPT);
+      end
+    end
+    plans[0].trigger_word = round_words(1) - 1;
+    wait_rx_idle();
+    repeat (400) @(posedge clk_core);
+    apb_read(ADDR_CIR_ROUND, readback_before);
+    fork
+      begin
+        foreach (plans[k]) begin
+          issue_round(plans[k], 1);
+        end
+      end
+      begin
+        foreach (plans[k]) begin
+          launch_aligned(plans[k]);
+          if (k < 3) begin
+            note($sformatf("round %0d: chains 0b%04b lose gap word %0d of segment 3 and abort %0d word%s %s",
+                           plans[k].params.number, aborting[k], 128 - holes[k], holes[k] - 1,
+                           (holes[k] == 2) ? "" : "s", "ahead of the next strobe"));
+            for (int c = 0; c < 4; c++) begin
+              if (aborting[k][c]) begin
+                rx_queue[c][rx_queue[c].size() - plans[k].words[c].size() + round_words(1) - holes[k]].valid = 0;
+              end
+            end
+          end
+        end
+      end
+      begin
+        // The round that every chain aborted leaves the readback on the round before
+        wait_trigger(plans[0]);
+        repeat (20) @(posedge clk_core);
+        apb_read(ADDR_CIR_ROUND, readback_after);
+        if (readback_after[11:0] !== readback_before[11:0]) begin
+          fail($sformatf("CIR_ROUND 0x%03h after round %0d aborted in its last gap words, 0x%03h before it",
+                         readback_after[11:0], plans[0].params.number, readback_before[11:0]));
+        end
+      end
+    join
+    foreach (plans[k]) begin
+      wait_verdict(int'(plans[k].params.number), 20000);
+    end
+    wait_rx_idle();
+    repeat (100) @(posedge clk_core);
+    event_check(32'h0F0, "aborts in the last gap words");
+    case_close();
+  endtask
+
   task automatic run_sign_flow();
     round_plan completed;
     round_plan plan;
@@ -2423,6 +2493,7 @@
     event_check(32'h0F0, "FIFO overflow in mid-round");
     passing_round(2, "after the FIFO overflow");
     wait_verdict(int'(plan.params.number), 100);
+    run_abort_last_gap_case();
     run_flush_strobe_case();
     finish_checks(32'd0, "sign_flow");
   endtask

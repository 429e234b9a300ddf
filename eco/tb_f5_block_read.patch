--- a/tb/fpv_tb.sv
+++ b/tb/fpv_tb.sv
@@ -2836,6 +2836,167 @@
     finish_checks(32'd0, "backpressure");
   endtask
 
+  // ---------------------------------------------------------------- CIR block reads under back-to-back rounds
+
+  // CIR_ROUND gives a 2-bit tag, which repeats every four completed rounds. Equal tags before and after a
+  // block of CIR reads prove that the block came from one round only when fewer than four rounds can
+  // complete in the chain during it, which holds when the block takes less than three round times.
+
+  // Read CIR words of chain c between two CIR_ROUND reads. The span runs from the start of the first
+  // CIR_ROUND read to the end of the second.
+  task automatic cir_block(input int c, input int indices [$], output logic [31:0] values [$],
+                           output logic [2:0] tag_first, output logic [2:0] tag_last, output real span);
+    logic [31:0] value;
+    realtime start;
+    values.delete();
+    start = $realtime;
+    apb_read(ADDR_CIR_ROUND, value);
+    tag_first = value[3 * c +: 3];
+    foreach (indices[k]) begin
+      apb_read(ADDR_CIR + 16'(c * 'h800 + (indices[k] / TAPS) * 'h200 + 4 * (indices[k] % TAPS)), value);
+      values.push_back(value);
+    end
+    apb_read(ADDR_CIR_ROUND, value);
+    tag_last = value[3 * c +: 3];
+    span = $realtime - start;
+  endtask
+
+  function automatic bit cir_holds(round_plan plan, int c, int index, logic [31:0] value);
+    return plan.cir[c][index / TAPS][index % TAPS] === value;
+  endfunction
+
+  // Rounds at L = 1 back to back. Short blocks of eight words are read until two of them see equal tags,
+  // and each of those must hold one round's words. Then a block of all 416 words of the chain starts right
+  // after a round completes, while four more rounds complete, so that its tags agree although its words
+  // come from five rounds. Only the order is checked there: each word comes from the round last completed
+  // when it was read, so the rounds never go back.
+  task automatic run_block_read_case(round_plan completed);
+    round_plan plans [$];
+    round_plan candidates [$];
+    real round_ns;
+    int c;
+    case_open("f5_block_read");
+    c = 1;
+    round_ns = real'(round_words(1)) * rx_period;
+    for (int k = 0; k < 7; k++) begin
+      round_plan plan;
+      plan = new_plan(1);
+      plan.plan_clean(rng.range(24, 90), rng.range(-70, 70), rng.range(-45, 45), 24.0, 1.5, 2, rng);
+      plans.push_back(plan);
+    end
+    candidates.push_back(completed);
+    foreach (plans[k]) begin
+      candidates.push_back(plans[k]);
+    end
+    fork
+      run_plans(plans, 20000);
+      begin
+        int indices [$];
+        logic [31:0] values [$];
+        logic [2:0] tag_first;
+        logic [2:0] tag_last;
+        real span;
+        int equal_blocks;
+        int start_round;
+        int current;
+        int rounds_seen;
+
+        // Read short blocks again until the tags agree
+        wait_verdict(int'(plans[0].params.number), 20000);
+        equal_blocks = 0;
+        for (int tries = 0; tries < 5 && equal_blocks < 2; tries++) begin
+          int owners [$];
+          indices.delete();
+          for (int s = 0; s < 4; s++) begin
+            indices.push_back(s * TAPS + rng.below(TAPS));
+            indices.push_back(s * TAPS + rng.below(TAPS));
+          end
+          cir_block(c, indices, values, tag_first, tag_last, span);
+          if (span >= 3.0 * round_ns) begin
+            fail($sformatf("bench: a short block took %0.0f ns, three rounds take %0.0f ns", span,
+                           3.0 * round_ns));
+          end
+          if (tag_first != tag_last) begin
+            note($sformatf("short block of %0.0f ns: CIR_ROUND tag %0d, then %0d, so it is read again", span,
+                           tag_first[1:0], tag_last[1:0]));
+            continue;
+          end
+          equal_blocks++;
+          foreach (candidates[r]) begin
+            bit all;
+            all = candidates[r].params.number[1:0] == tag_first[1:0];
+            foreach (indices[k]) begin
+              all &= cir_holds(candidates[r], c, indices[k], values[k]);
+            end
+            if (all) begin
+              owners.push_back(r);
+            end
+          end
+          if (tag_first[2] !== 1'b1 || owners.size() != 1) begin
+            fail($sformatf("short block of %0.0f ns with CIR_ROUND tag %0d before and after it: %0d rounds %s",
+                           span, tag_first[1:0], owners.size(), "of that tag hold its words"));
+          end else begin
+            note($sformatf("short block of %0.0f ns with CIR_ROUND tag %0d before and after it: %s %0d", span,
+                           tag_first[1:0], "every word is of round", candidates[owners[0]].params.number));
+          end
+        end
+        if (equal_blocks < 2) begin
+          fail("no two short blocks saw equal CIR_ROUND tags");
+        end
+
+        // Read the long block from the completion of round 2
+        wait_verdict(int'(plans[2].params.number), 20000);
+        if (core_cycles - got_first_cycle[int'(plans[2].params.number)] > 100) begin
+          fail("bench: the short blocks ran past the start of the long block");
+        end
+        indices.delete();
+        for (int k = 0; k < 4 * TAPS; k++) begin
+          indices.push_back(k);
+        end
+        cir_block(c, indices, values, tag_first, tag_last, span);
+
+        // Follow the words through the rounds, from the last round completed at the start
+        start_round = 3;
+        current = start_round;
+        rounds_seen = 1;
+        foreach (values[k]) begin
+          int found;
+          found = -1;
+          for (int r = current; r < candidates.size() && found < 0; r++) begin
+            if (cir_holds(candidates[r], c, indices[k], values[k])) begin
+              found = r;
+            end
+          end
+          if (found < 0) begin
+            fail($sformatf("long block: word %0d reads 0x%08h, of no round from round %0d on", indices[k], values[k],
+                           candidates[current].params.number));
+            break;
+          end
+          if (found != current) begin
+            rounds_seen++;
+          end
+          current = found;
+        end
+        note($sformatf("long block of %0d words in %0.0f ns (%0.1f round times): CIR_ROUND tag %0d, then %0d",
+                       indices.size(), span, span / round_ns, tag_first[1:0], tag_last[1:0]));
+        note($sformatf("long block: its words are of %0d rounds, %0d to %0d", rounds_seen,
+                       candidates[start_round].params.number, candidates[current].params.number));
+        if (tag_first[2] !== 1'b1 || tag_last[2] !== 1'b1) begin
+          fail($sformatf("long block: CIR_ROUND shows no completed round of chain %0d", c));
+        end
+        if (candidates[start_round].params.number[1:0] != tag_first[1:0]) begin
+          fail($sformatf("long block: CIR_ROUND tag %0d before it, round %0d had completed", tag_first[1:0],
+                         candidates[start_round].params.number));
+        end
+        if (candidates[current].params.number[1:0] != tag_last[1:0]) begin
+          fail($sformatf("long block: CIR_ROUND tag %0d after it, its last word is of round %0d", tag_last[1:0],
+                         candidates[current].params.number));
+        end
+      end
+    join
+    case_close();
+  endtask
+
   // ---------------------------------------------------------------- APB map
 
   task automatic run_apb_map();
@@ -3019,6 +3180,7 @@
                  $sformatf("CIR tap %0d past the window", tap));
     end
     apb_expect(ADDR_CIR + 16'('h800 * 2 + 'h200 * 3 + 4 * 127), 32'd0, "CIR tap 127");
+    run_block_read_case(plans[2]);
     finish_checks(32'd0, "apb_map");
   endtask
 

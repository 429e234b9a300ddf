--- a/tb/fpv_tb.sv
+++ b/tb/fpv_tb.sv
@@ -624,6 +624,7 @@
   } sign_item_t;
 
   sign_item_t sign_queue[$];
+  longint signs_done_cycle [int];
   bit sign_bubbles = 0;
   bit sign_hold = 0;
   int sign_transfers = 0;
@@ -674,6 +675,7 @@
     if (item.last != 0) begin
       plan.signs_done = 1;
       plan.signs_done_time = $realtime;
+      signs_done_cycle[item.plan_id] = core_cycles;
     end
   endfunction
 
@@ -2143,9 +2145,11 @@
   // holding[k] keep P's mark at their heads and the streamer at its threshold. Pair k then gets its strobes on
   // one rx word, k words after pair 0. A holding chain shows the side of the flush: it starts P and aborts when
   // it pops the strobe before the flush cycle, and misses P in that cycle or after. Its dry partner misses the
-  // strobe either way, and must end with the skip flag exactly when the holding chain missed P.
+  // strobe either way, and must end with the skip flag exactly when the holding chain missed P. With stray set,
+  // the dry chains instead take a stray strobe before P's signs come, so that their skip flag takes P's mark and
+  // they hold its exemption, with at most 29 entries dropped, when the flush comes.
   task automatic flush_sweep_trial(input int offset, input real phase_ns, input int holding [2], input int dry [2],
-                                   output logic [1:0] after);
+                                   output logic [1:0] after, input bit stray);
     round_plan held;
     round_plan probe;
     logic [31:0] events;
@@ -2153,20 +2157,34 @@
     logic [3:0] flagged;
     logic [3:0] side;
 
-    // Put the mark of P at every queue head
+    // Set the skip flags of the dry chains with a stray strobe
     wait_rx_idle();
     repeat (100) @(posedge clk_core);
+    if (stray) begin
+      @(negedge clk_rx);
+      foreach (dry[k]) begin
+        rx_word(dry[k], 1, 0);
+        rx_word(dry[k], 1, 1);
+      end
+      wait_rx_idle();
+      repeat (100) @(posedge clk_core);
+      event_check(32'(1 << dry[0] | 1 << dry[1]), "stray strobes before the flush");
+    end
+
+    // Put the mark of P at every queue head
     signs_only_round(held);
     repeat (20) @(posedge clk_core);
 
     // Start P on the dry chains, which abort at the word after the hole
-    @(negedge clk_rx);
-    foreach (dry[k]) begin
-      rx_word(dry[k], 1, 1);
-      repeat (6) rx_word(dry[k], 1, 0);
-      rx_word(dry[k], 0, 0);
+    if (!stray) begin
+      @(negedge clk_rx);
+      foreach (dry[k]) begin
+        rx_word(dry[k], 1, 1);
+        repeat (6) rx_word(dry[k], 1, 0);
+        rx_word(dry[k], 0, 0);
+      end
+      repeat (60) @(posedge clk_core);
     end
-    repeat (60) @(posedge clk_core);
 
     // Write FLUSH and send the strobes around its arrival
     align_rx_phase(phase_ns);
@@ -2187,7 +2205,8 @@
     join
     repeat (80) @(posedge clk_core);
 
-    // Learn each holding chain's side from its ABORT or MISSED bit; every dry chain aborted P and missed
+    // Learn each holding chain's side from its ABORT or MISSED bit; every dry chain missed, and aborted P unless
+    // it was flagged
     apb_read(ADDR_EVENT, events);
     wanted = '0;
     foreach (holding[k]) begin
@@ -2196,7 +2215,7 @@
       side[dry[k]] = after[k];
       wanted[holding[k] + (after[k] ? 0 : 4)] = 1;
       wanted[dry[k]] = 1;
-      wanted[dry[k] + 4] = 1;
+      wanted[dry[k] + 4] = !stray;
     end
     if (events !== wanted) begin
       fail($sformatf("flush sweep at %0d words: EVENT 0x%03h, expected 0x%03h", offset, events, wanted));
@@ -2255,7 +2274,7 @@
       end
       first_after = '{-1, -1};
       for (int trial = 0; trial < FLUSH_SWEEP_TRIALS; trial++) begin
-        flush_sweep_trial(FLUSH_SWEEP_FIRST + trial, phase_ns, holding, dry, after);
+        flush_sweep_trial(FLUSH_SWEEP_FIRST + trial, phase_ns, holding, dry, after, 0);
         for (int k = 0; k < 2; k++) begin
           if (after[k] && first_after[k] < 0) begin
             first_after[k] = trial;
@@ -2351,6 +2370,408 @@
     case_close();
   endtask
 
+  // ---------------------------------------------------------------- late signs of a missed round
+
+  // Core cycles from the intake taking a round's last sign word to the round's mark at the queue heads, with
+  // the streamer idle, and from a strobe word at the rx ports to its pop, which the crossing leaves uncertain
+  // by a cycle
+  localparam int SIGNS_TO_MARK = 9;
+  localparam int STROBE_POP_EARLY = 4;
+  localparam int STROBE_POP_LATE = 5;
+
+  // Cycles from one round's mark at the heads to the next one's while every chain drops, beyond 256L
+  localparam int NEXT_MARK_EXTRA = 1;
+
+  // What a chain loses after missing round M because M's signs come late
+  localparam int LATE_KEEPS_NEXT = 0;
+  localparam int LATE_LOSES_NEXT = 1;
+  localparam int LATE_ONE_BEHIND = 2;
+
+  function automatic string late_name(int outcome);
+    case (outcome)
+      LATE_KEEPS_NEXT: return "loses M";
+      LATE_LOSES_NEXT: return "loses M and N";
+      default: return "one round behind";
+    endcase
+  endfunction
+
+  // Outcome from the lead of M's mark at the head over N's strobe pop, in core cycles
+  function automatic int late_outcome(int lead, int len);
+    if (lead <= 33) begin
+      return LATE_ONE_BEHIND;
+    end
+    if (lead < 256 * len + NEXT_MARK_EXTRA) begin
+      return LATE_LOSES_NEXT;
+    end
+    return LATE_KEEPS_NEXT;
+  endfunction
+
+  // Words of no round, with a strobe word after lead words
+  function automatic void rx_noise_round(int c, int lead, int count, int plan_id);
+    for (int w = 0; w < count; w++) begin
+      rx_item_t item;
+      item.data = {rng.next(), 16'(rng.next())};
+      item.valid = 1;
+      item.start = (w == lead);
+      item.marker = (w == lead) ? ((plan_id << 8) | (MARK_STROBE << 4)) : 0;
+      rx_queue[c].push_back(item);
+    end
+  endfunction
+
+  // Lead of a round's mark at the heads over each chain's pop of a strobe, as far as the ports tell it
+  function automatic void mark_lead(round_plan marked, round_plan strobed, output int low [4], output int high [4]);
+    longint mark_cycle;
+    mark_cycle = signs_done_cycle[marked.id] + SIGNS_TO_MARK;
+    for (int c = 0; c < 4; c++) begin
+      low[c] = int'(strobed.strobe_cycle[c] + STROBE_POP_EARLY - mark_cycle);
+      high[c] = int'(strobed.strobe_cycle[c] + STROBE_POP_LATE - mark_cycle);
+    end
+  endfunction
+
+  // One trial. Every chain misses the strobe of round M, whose signs come delay cycles after it. Round N
+  // follows M back to back at the rx ports, with its signs behind M's, and a probe strobe follows N and loses
+  // its eighth word. A chain that kept N's mark for the probe starts on it and aborts, and the others miss it.
+  task automatic late_signs_trial(input int len, input int delay, output int outcome [4], output int lead_low [4],
+                                  output int lead_high [4]);
+    round_plan missed;
+    round_plan next;
+    logic [31:0] events;
+    logic [3:0] missed_next;
+    int skew [4];
+
+    // Number M and N, and plan N as a clean round
+    wait_rx_idle();
+    repeat (100) @(posedge clk_core);
+    missed = quiet_plan(len);
+    write_round_params(missed.params);
+    missed.params.number = 16'(next_round_number);
+    next_round_number++;
+    expect_verdict(int'(missed.params.number), '0, EXPECT_NONE);
+    next = quiet_plan(len);
+    next.params.number = 16'(next_round_number);
+    next_round_number++;
+    next.build_words(rng);
+    next.predict(cal_shadow, geo_shadow);
+    plans_by_number[int'(next.params.number)] = next;
+    expect_verdict(int'(next.params.number), '0, EXPECT_LATER);
+
+    // Send M's strobe with words of no round, then N, then the probe
+    @(negedge clk_rx);
+    for (int c = 0; c < 4; c++) begin
+      rx_noise_round(c, 0, round_words(len), missed.id);
+    end
+    skew = '{0, 0, 0, 0};
+    rx_append(next, skew);
+    for (int c = 0; c < 4; c++) begin
+      rx_word(c, 1, 1);
+      repeat (6) rx_word(c, 1, 0);
+      rx_word(c, 0, 0);
+    end
+
+    // Hand over M's signs and N's delay cycles after M's strobe, and see every chain miss M
+    while (!missed.strobe_seen[0]) begin
+      @(posedge clk_core);
+    end
+    fork
+      begin
+        repeat (delay) @(posedge clk_core);
+        queue_signs(missed, -1);
+        queue_signs(next, -1);
+      end
+      begin
+        repeat (150) @(posedge clk_core);
+        apb_read(ADDR_EVENT, events);
+        if (events !== 32'h00F) begin
+          fail($sformatf("late signs of round %0d: EVENT 0x%03h after its strobe, expected 0x00f",
+                         missed.params.number, events));
+        end
+        if (events != 0) begin
+          apb_write(ADDR_EVENT, events);
+        end
+      end
+    join
+
+    // Learn which chains missed N's strobe
+    while (!next.strobe_seen[0]) begin
+      @(posedge clk_core);
+    end
+    repeat (150) @(posedge clk_core);
+    apb_read(ADDR_EVENT, events);
+    if (events[31:4] != 0) begin
+      fail($sformatf("late signs of round %0d: EVENT 0x%03h after the next strobe shows more than missed strobes",
+                     missed.params.number, events));
+    end
+    missed_next = events[3:0];
+    if (events != 0) begin
+      apb_write(ADDR_EVENT, events);
+    end
+
+    // Learn from the probe which of those chains start on N's signs
+    wait_rx_idle();
+    repeat (100) @(posedge clk_core);
+    apb_read(ADDR_EVENT, events);
+    if (events[31:8] != 0 || (events[3:0] | events[7:4]) != 4'hF || (events[3:0] & events[7:4]) != 0 ||
+        (events[7:4] & ~missed_next) != 0) begin
+      fail($sformatf("late signs of round %0d: EVENT 0x%03h after the probe, expected one MISSED or ABORT bit per chain and ABORT only where N was missed",
+                     missed.params.number, events));
+    end
+    if (events != 0) begin
+      apb_write(ADDR_EVENT, events);
+    end
+    for (int c = 0; c < 4; c++) begin
+      if (events[4 + c]) begin
+        outcome[c] = LATE_ONE_BEHIND;
+      end else if (missed_next[c]) begin
+        outcome[c] = LATE_LOSES_NEXT;
+      end else begin
+        outcome[c] = LATE_KEEPS_NEXT;
+      end
+    end
+
+    // Expect N's verdict from the chains that took it
+    for (int c = 0; c < 4; c++) begin
+      for (int s = 0; s < 4; s++) begin
+        next.present[s][c] = !missed_next[c];
+      end
+    end
+    next.repredict(cal_shadow, geo_shadow);
+    expect_verdict(int'(next.params.number), next.verdict, next.issued ? EXPECT_VERDICT : EXPECT_NONE);
+    if (next.issued) begin
+      wait_verdict(int'(next.params.number), 5000);
+    end
+    mark_lead(missed, next, lead_low, lead_high);
+
+    // Realign the chains that hold N's signs
+    wait_signs_done(next);
+    reg_write(ADDR_CTRL, 32'd3);
+    repeat (100) @(posedge clk_core);
+    event_check(32'd0, $sformatf("flush after the late signs of round %0d", missed.params.number));
+  endtask
+
+  // Sweep the lateness of M's signs at L = 1 and L = 2, from signs that leave N's mark at the heads well before
+  // N's strobe to signs that come more than a round time after M's strobe. Each chain's outcome must follow
+  // from its lead. Where the ports leave the lead within a cycle of an edge, either outcome next to that edge
+  // is accepted.
+  task automatic run_late_signs_case();
+    int lengths [2];
+    int leads [8];
+    int outcome [4];
+    int lead_low [4];
+    int lead_high [4];
+    bit seen [3];
+    case_open("f6_late_signs_sweep");
+    lengths = '{1, 2};
+    foreach (lengths[i]) begin
+      int len;
+      int period;
+      len = lengths[i];
+      period = int'(real'(round_words(len)) * rx_period / core_period);
+      leads = '{period - 100, 256 * len + 60, 256 * len - 60, 80, 45, 25, 10, -150};
+      seen = '{0, 0, 0};
+      foreach (leads[k]) begin
+        int delay;
+        delay = period + STROBE_POP_EARLY - sign_words_per_round(len) - SIGNS_TO_MARK - leads[k];
+        late_signs_trial(len, delay, outcome, lead_low, lead_high);
+        for (int c = 0; c < 4; c++) begin
+          int earliest;
+          int latest;
+          earliest = late_outcome(lead_high[c], len);
+          latest = late_outcome(lead_low[c], len);
+          if (outcome[c] < earliest || outcome[c] > latest) begin
+            fail($sformatf("late signs at L = %0d: chain %0d %s with M's mark %0d to %0d cycles ahead of N's strobe, expected %s",
+                           len, c, late_name(outcome[c]), lead_low[c], lead_high[c], late_name(latest)));
+          end
+          seen[outcome[c]] = 1;
+        end
+        note($sformatf("late signs at L = %0d, %0d cycles after M's strobe: M's mark %0d to %0d cycles ahead of N's strobe on chain 0, chains %s, %s, %s, %s",
+                       len, delay, lead_low[0], lead_high[0], late_name(outcome[0]), late_name(outcome[1]),
+                       late_name(outcome[2]), late_name(outcome[3])));
+      end
+      if (!seen[LATE_KEEPS_NEXT] || !seen[LATE_LOSES_NEXT] || !seen[LATE_ONE_BEHIND]) begin
+        fail($sformatf("bench: the sweep at L = %0d does not reach every outcome", len));
+      end
+    end
+    case_close();
+  endtask
+
+  // ---------------------------------------------------------------- strobe in the cycle of the mark
+
+  // One trial. A stray strobe sets every chain's skip flag, and M's strobes then reach chains 0 and 1, and a word
+  // later chains 2 and 3, the first about offset cycles after M's mark reaches the heads. A flagged chain drops
+  // M whether its strobe comes before the mark, with it or after it, and takes N.
+  task automatic strobe_at_mark_trial(input int offset, output int lead_low [4], output int lead_high [4]);
+    round_plan missed;
+    round_plan next;
+    int skew [4];
+    real wait_ns;
+
+    // Set every skip flag
+    wait_rx_idle();
+    repeat (100) @(posedge clk_core);
+    rx_stray_strobe(2);
+    wait_rx_idle();
+    repeat (100) @(posedge clk_core);
+    event_check(32'h00F, "stray strobe before the mark");
+
+    // Number M and N, and plan N as a clean round
+    missed = quiet_plan(1);
+    write_round_params(missed.params);
+    missed.params.number = 16'(next_round_number);
+    next_round_number++;
+    expect_verdict(int'(missed.params.number), '0, EXPECT_NONE);
+    next = quiet_plan(1);
+    next.intend(REASON_ACCEPT);
+    next.params.number = 16'(next_round_number);
+    next_round_number++;
+    next.build_words(rng);
+    next.predict(cal_shadow, geo_shadow);
+    plans_by_number[int'(next.params.number)] = next;
+    expect_verdict(int'(next.params.number), next.verdict, EXPECT_VERDICT);
+
+    // Hand over the signs and send M's strobes around the arrival of its mark, then N
+    @(posedge clk_core);
+    queue_signs(missed, -1);
+    queue_signs(next, -1);
+    wait_ns = real'(sign_words_per_round(1) + SIGNS_TO_MARK - STROBE_POP_EARLY + offset) * core_period -
+              1.5 * rx_period;
+    #(wait_ns);
+    @(negedge clk_rx);
+    for (int c = 0; c < 4; c++) begin
+      rx_noise_round(c, c / 2, 400, missed.id);
+    end
+    skew = '{0, 0, 0, 0};
+    rx_append(next, skew);
+
+    // Every chain misses M and takes N
+    while (!missed.strobe_seen[3]) begin
+      @(posedge clk_core);
+    end
+    repeat (100) @(posedge clk_core);
+    event_check(32'h00F, $sformatf("strobes of round %0d around its mark", missed.params.number));
+    wait_rx_idle();
+    wait_verdict(int'(next.params.number), 5000);
+    repeat (50) @(posedge clk_core);
+    event_check(32'd0, $sformatf("round %0d after the dropped round", next.params.number));
+    mark_lead(missed, missed, lead_low, lead_high);
+  endtask
+
+  // Move M's strobes one cycle later in each trial, across the cycle in which the mark reaches the heads
+  task automatic run_strobe_at_mark_case();
+    int lead_low [4];
+    int lead_high [4];
+    bit ahead [4];
+    bit behind [4];
+    case_open("f7_strobe_at_mark");
+    ahead = '{0, 0, 0, 0};
+    behind = '{0, 0, 0, 0};
+    for (int offset = -4; offset <= 2; offset++) begin
+      strobe_at_mark_trial(offset, lead_low, lead_high);
+      for (int c = 0; c < 4; c++) begin
+        ahead[c] |= lead_high[c] < 0;
+        behind[c] |= lead_low[c] > 0;
+      end
+      note($sformatf("strobe at the mark: chain 0 pops its strobe %0d to %0d cycles after the mark, chain 3 %0d to %0d",
+                     lead_low[0], lead_high[0], lead_low[3], lead_high[3]));
+    end
+    for (int c = 0; c < 4; c++) begin
+      if (!ahead[c] || !behind[c]) begin
+        fail($sformatf("bench: chain %0d's strobes do not run from before the mark to after it", c));
+      end
+    end
+    case_close();
+  endtask
+
+  // ---------------------------------------------------------------- gap flag on the first word of segment 1
+
+  // A gap-flagged first word of segment 1 aborts round M before that segment feeds the correlator. The dump of
+  // segment 0 has cleared the array, so no clearing dump follows. FLUSH drops the rest of M's signs and N's
+  // follow at once, so that N's mark reaches the heads, and N's strobe comes, while a clearing dump started by
+  // the abort would still run. Every chain takes N.
+  task automatic run_gap_first_word_case();
+    round_plan missed;
+    round_plan next;
+    int skew [4];
+    longint gap_cycle;
+    case_open("f8_gap_first_word_seg1");
+    wait_rx_idle();
+    repeat (100) @(posedge clk_core);
+    missed = quiet_plan(1);
+    missed.trigger_word = segment_words(1);
+    issue_round(missed, 1);
+    expect_verdict(int'(missed.params.number), '0, EXPECT_NONE);
+
+    // Send M up to the first word of segment 1, with a hole before that word
+    launch_aligned(missed);
+    for (int c = 0; c < 4; c++) begin
+      int first;
+      rx_item_t hole;
+      first = rx_queue[c].size() - missed.words[c].size();
+      while (rx_queue[c].size() > first + segment_words(1) + 1) begin
+        void'(rx_queue[c].pop_back());
+      end
+      hole.data = {rng.next(), 16'(rng.next())};
+      hole.valid = 0;
+      hole.start = 0;
+      hole.marker = 0;
+      rx_queue[c].insert(first + segment_words(1), hole);
+    end
+
+    // Flush once the word is in, then send N's signs and its strobe
+    next = quiet_plan(1);
+    next.intend(REASON_ACCEPT);
+    wait_trigger(missed);
+    gap_cycle = core_cycles;
+    reg_write(ADDR_CTRL, 32'd3);
+    issue_round(next, 0);
+    wait_signs_done(next);
+    repeat (SIGNS_TO_MARK - 6) @(posedge clk_core);
+    @(negedge clk_rx);
+    skew = '{0, 0, 0, 0};
+    rx_append(next, skew);
+    wait_verdict(int'(next.params.number), 20000);
+    wait_rx_idle();
+    repeat (50) @(posedge clk_core);
+    event_check(32'h0F0, "gap flag on the first word of segment 1");
+    note($sformatf("gap flag on the first word of segment 1: next strobe %0d cycles after that word", 
+                   next.strobe_cycle[0] - gap_cycle));
+    for (int c = 0; c < 4; c++) begin
+      if (next.strobe_cycle[c] - gap_cycle > TAPS / 2 - 2) begin
+        fail($sformatf("bench: chain %0d's next strobe came %0d cycles after the gap-flagged word, too late to show that no clearing dump ran",
+                       c, next.strobe_cycle[c] - gap_cycle));
+      end
+    end
+    case_close();
+  endtask
+
+  // ---------------------------------------------------------------- FLUSH against a held exemption
+
+  // Move the strobes one rx word later in each trial, across the flush, while chains 0 and 2 hold the
+  // exemption of a skip flag that took P's mark after a stray strobe. The flush clears the exemption in its
+  // own cycle, so a strobe that such a chain pops in the cycle after it sets the flag.
+  task automatic run_exempt_flush_case();
+    int holding [2];
+    int dry [2];
+    logic [1:0] after;
+    int first_after [2];
+    case_open("f6_exempt_flush_edge");
+    holding = '{1, 3};
+    dry = '{0, 2};
+    first_after = '{-1, -1};
+    for (int trial = 0; trial < FLUSH_SWEEP_TRIALS; trial++) begin
+      flush_sweep_trial(FLUSH_SWEEP_FIRST + trial, 3.0, holding, dry, after, 1);
+      for (int k = 0; k < 2; k++) begin
+        if (after[k] && first_after[k] < 0) begin
+          first_after[k] = trial;
+        end
+      end
+    end
+    if (first_after[1] < 3 || first_after[0] < 0 || first_after[0] > FLUSH_SWEEP_TRIALS - 4) begin
+      fail($sformatf("bench: the sweep does not run from three trials before the strobes to three after them (first trials after the flush %0d and %0d)",
+                     first_after[0], first_after[1]));
+    end
+    case_close();
+  endtask
+
   task automatic run_sign_flow();
     round_plan completed;
     round_plan plan;
@@ -2547,6 +2968,7 @@
 
     // Stray strobe on chain 2 alone with every queue empty: the chain loses the next round and only that one
     note("stray strobe on one chain with empty queues");
+    case_open("r15_stray_strobe_empty");
     wait_rx_idle();
     repeat (100) @(posedge clk_core);
     @(negedge clk_rx);
@@ -2576,11 +2998,13 @@
     end
     wait_rx_idle();
     event_check(32'h004, "round after the stray strobe");
+    case_close();
 
     // Stray strobe on chain 2 alone 100 words before a round's strobe, with that round's mark at the head. The
     // chain starts the round there, runs 50 signs ahead of the others and out of signs, and aborts. It then
     // misses the round's own strobe, drops the round after it, and is back in step from the third.
     note("stray strobe on one chain with the next mark at the head");
+    case_open("r15_stray_strobe_mark");
     begin
       round_plan after [$];
       int skew [4];
@@ -2617,6 +3041,7 @@
     wait_rx_idle();
     repeat (400) @(posedge clk_core);
     event_check(32'h044, "stray strobe with the next mark at the head");
+    case_close();
 
     // Back-to-back round at L = 1 that loses its word 5 and aborts at word 6, so that its clearing dump runs while
     // the previous round's segment-3 search and phases are still on their way. That round's last report must keep
@@ -2684,6 +3109,10 @@
     run_abort_last_gap_case();
     run_flush_strobe_case();
     run_flush_sweep_case();
+    run_gap_first_word_case();
+    run_strobe_at_mark_case();
+    run_late_signs_case();
+    run_exempt_flush_case();
     finish_checks(32'd0, "sign_flow");
   endtask
 

--- a/tb/fpv_tb.sv
+++ b/tb/fpv_tb.sv
@@ -99,8 +99,15 @@
   int errors = 0;
   bit finished = 0;
 
+  string case_name = "";
+  string case_reason = "";
+  int case_errors = 0;
+
   function automatic void fail(string text);
     $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
+    if (case_name != "" && case_reason == "") begin
+      case_reason = text;
+    end
     errors++;
   endfunction
 
@@ -108,6 +115,23 @@
     $display("[%0.1f ns] %s", $realtime, text);
   endfunction
 
+  // Directed cases inside a run: each prints one CASE line, and any failure in it also fails the run
+  function automatic void case_open(string name);
+    case_name = name;
+    case_reason = "";
+    case_errors = errors;
+    note($sformatf("case %s", name));
+  endfunction
+
+  function automatic void case_close();
+    if (errors == case_errors) begin
+      $display("CASE %s PASS", case_name);
+    end else begin
+      $display("CASE %s FAIL %s", case_name, case_reason);
+    end
+    case_name = "";
+  endfunction
+
   // ---------------------------------------------------------------- clocks
 
   longint core_cycles = 0;
@@ -1945,6 +1969,130 @@
     reg_write(ADDR_CTRL, 32'd3);
   endtask
 
+  // ---------------------------------------------------------------- FLUSH in the strobe cycle
+
+  // Strobe offset of the first trial, in rx words after the FLUSH write's first APB edge, about two words
+  // ahead of the first trial in which the flush falls between the strobes of two chains
+  localparam int FLUSH_STROBE_FIRST = 8;
+
+  // One trial. Round V's mark is at every queue head when FLUSH is written, and V's strobes reach chains 0
+  // to 3 on consecutive rx words, offset words after the write's first APB edge. A chain that pops its
+  // strobe before the flush starts V and aborts it. One that pops it with the flush or after misses V and
+  // sets its skip flag. V's signs then come late, as round L, followed by round N.
+  task automatic flush_strobe_trial(input int offset, output logic [3:0] aborted, output logic [3:0] missed);
+    round_plan victim;
+    round_plan late;
+    round_plan next;
+    logic [31:0] events;
+    int skew [4];
+
+    // Put the mark of V at every queue head
+    wait_rx_idle();
+    victim = quiet_plan(1);
+    write_round_params(victim.params);
+    victim.params.number = 16'(next_round_number);
+    next_round_number++;
+    victim.build_words(rng);
+    expect_verdict(int'(victim.params.number), '0, EXPECT_NONE);
+    queue_signs(victim, -1);
+    wait_signs_done(victim);
+    repeat (20) @(posedge clk_core);
+
+    // Write FLUSH and send the strobes around its arrival
+    skew = '{0, 1, 2, 3};
+    fork
+      reg_write(ADDR_CTRL, 32'd3);
+      begin
+        @(posedge clk_apb);
+        repeat (offset) @(negedge clk_rx);
+        rx_append(victim, skew);
+      end
+    join
+    repeat (40) @(posedge clk_core);
+    rx_purge();
+    repeat (40) @(posedge clk_core);
+    apb_read(ADDR_EVENT, events);
+    aborted = events[7:4];
+    missed = events[3:0];
+    if (events[31:8] != 0 || (aborted | missed) != 4'hF || (aborted & missed) != 0) begin
+      fail($sformatf("flush trial at %0d words: EVENT 0x%03h, expected one ABORT or MISSED bit per chain", offset,
+                     events));
+    end
+    if (events != 0) begin
+      apb_write(ADDR_EVENT, events);
+    end
+    note($sformatf("flush trial at %0d words: chains 0b%04b aborted round %0d, chains 0b%04b missed its strobe",
+                   offset, aborted, victim.params.number, missed));
+
+    // Send the signs of V again, as round L, and round N behind them
+    late = quiet_plan(1);
+    late.signs = victim.signs;
+    issue_round(late, 1);
+    expect_verdict(int'(late.params.number), '0, EXPECT_NONE);
+    next = quiet_plan(1);
+    next.intend(REASON_ACCEPT);
+    issue_round(next, 1);
+    wait_signs_done(next);
+    repeat (600) @(posedge clk_core);
+
+    // Every chain missed V, so every chain dropped L and takes N
+    if (aborted == 4'b0000) begin
+      launch_aligned(next);
+      wait_verdict(int'(next.params.number), 20000);
+      wait_rx_idle();
+      repeat (100) @(posedge clk_core);
+      event_check(32'd0, $sformatf("round %0d after the late signs", next.params.number));
+      return;
+    end
+
+    // Chains that aborted V hold L at their heads and take a stray strobe, and the others miss it. FLUSH
+    // then ends the round that the stray strobe started.
+    rx_stray_strobe(2);
+    wait_rx_idle();
+    repeat (100) @(posedge clk_core);
+    expect_verdict(int'(next.params.number), '0, EXPECT_NONE);
+    reg_write(ADDR_CTRL, 32'd3);
+    repeat (100) @(posedge clk_core);
+    event_check({24'd0, aborted, missed}, $sformatf("stray strobe after the late signs of round %0d",
+                                                    victim.params.number));
+  endtask
+
+  // Move the strobes one rx word later in each trial, from trials in which chains abort V to the first in
+  // which every chain misses it. A trial between them has the flush between the strobes of two chains,
+  // and the first chain to miss V then pops its strobe in the flush cycle or in the cycle after.
+  task automatic run_flush_strobe_case();
+    logic [3:0] aborted;
+    logic [3:0] missed;
+    int offset;
+    bit abort_seen;
+    bit split_seen;
+    bit clear_seen;
+    case_open("f1_flush_strobe");
+    offset = FLUSH_STROBE_FIRST;
+    abort_seen = 0;
+    split_seen = 0;
+    clear_seen = 0;
+    for (int trial = 0; trial < 12 && !clear_seen; trial++) begin
+      flush_strobe_trial(offset, aborted, missed);
+      if (aborted != 4'b0000) begin
+        abort_seen = 1;
+        split_seen |= missed != 4'b0000;
+        offset++;
+      end else if (abort_seen) begin
+        clear_seen = 1;
+      end else begin
+        offset -= 4;
+      end
+    end
+    if (!split_seen) begin
+      fail("bench: no flush trial had the flush between the strobes of two chains");
+    end
+    if (!clear_seen) begin
+      fail("bench: no flush trial had every strobe at or after the flush");
+    end
+    case_close();
+  endtask
+
   task automatic run_sign_flow();
     round_plan completed;
     round_plan plan;
@@ -2275,6 +2423,7 @@
     event_check(32'h0F0, "FIFO overflow in mid-round");
     passing_round(2, "after the FIFO overflow");
     wait_verdict(int'(plan.params.number), 100);
+    run_flush_strobe_case();
     finish_checks(32'd0, "sign_flow");
   endtask
 

diff --git a/tests/unit/checker/faults/no_borrow.patch b/tests/unit/checker/faults/no_borrow.patch
--- a/tests/unit/checker/faults/no_borrow.patch
+++ b/tests/unit/checker/faults/no_borrow.patch
@@ -1,11 +1,11 @@
 --- a/rtl/top/fpv_angle_eval.v
 +++ b/rtl/top/fpv_angle_eval.v
-@@ -287,7 +287,7 @@
+@@ -296,7 +296,7 @@
+   wire low_borrow = (phase_difference[3:0] < cal_data[3:0]);
  
-   always @(posedge clk) begin
-     phase_difference <= minuend - subtrahend;
--    geo_index <= phase_difference[11:4] - cal_data[11:4] - {7'd0, low_borrow};
-+    geo_index <= phase_difference[11:4] - cal_data[11:4];
-   end
+   assign geo_next_read = ~start & need & (step >= 5'd4) & (step <= 5'd9);
+-  assign geo_next_addr = phase_difference[11:4] - cal_data[11:4] - {7'd0, low_borrow};
++  assign geo_next_addr = phase_difference[11:4] - cal_data[11:4];
  
-   // Look up the angle of the corrected difference
+   reg [15:0] angle0;
+   reg [15:0] angle1;
diff --git a/tests/unit/checker/faults/table_write_window.patch b/tests/unit/checker/faults/table_write_window.patch
--- a/tests/unit/checker/faults/table_write_window.patch
+++ b/tests/unit/checker/faults/table_write_window.patch
@@ -1,11 +1,11 @@
 --- a/rtl/top/fpv_angle_checker.v
 +++ b/rtl/top/fpv_angle_checker.v
-@@ -279,7 +279,7 @@
+@@ -368,7 +368,7 @@
        round_fp0 <= 7'd0;
        round_azimuth0 <= 16'd0;
        round_elevation0 <= 16'd0;
 -      round_table_write <= group_table_write | table_write;
 +      round_table_write <= table_write;
-     end else begin
-       if (round_active) begin
-         round_table_write <= table_written;
+       round_number <= group_number;
+       round_tol_pair <= group_tol_pair;
+       round_tol_seg <= group_tol_seg;
diff --git a/tests/unit/checker/faults/tag_reuse_ignored.patch b/tests/unit/checker/faults/tag_reuse_ignored.patch
new file mode 100644
--- /dev/null
+++ b/tests/unit/checker/faults/tag_reuse_ignored.patch
@@ -0,0 +1,11 @@
+--- a/rtl/top/fpv_angle_checker.v
++++ b/rtl/top/fpv_angle_checker.v
+@@ -303,7 +303,7 @@
+   // Close the open round as MISSING once the intake has given its tag to a newer round, which only
+   // a FLUSH allows. Its later groups could not be told from the newer round's.
+   wire       tag_reused = round_active & ~group_start & (par_round != round_number);
+-  wire       reuse_close = tag_reused & ~evaluate & ~eval_busy;
++  wire       reuse_close = 1'b0;
+ 
+   // Fold the evaluated group into the round
+   wire       eval_first_fail = eval_done & ~round_failed & eval_fail;
diff --git a/tests/unit/checker/run.sh b/tests/unit/checker/run.sh
--- a/tests/unit/checker/run.sh
+++ b/tests/unit/checker/run.sh
@@ -9,11 +9,15 @@ rounds=${ROUNDS:-300}
 kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 mkdir -p "$out"
 
+# A patched copy of the RTL may stand in for rtl/
+rtl=$(realpath "${CHECKER_RTL:-$root/rtl}")
+echo "rtl: $rtl"
+
 sources=(
-  "$root/rtl/top/fpv_angle_checker.v"
-  "$root/rtl/top/fpv_angle_eval.v"
-  "$root/rtl/top/fpv_report_collect.v"
-  "$root/rtl/common/fpv_sram_256x32.v"
+  "$rtl/top/fpv_angle_checker.v"
+  "$rtl/top/fpv_angle_eval.v"
+  "$rtl/top/fpv_report_collect.v"
+  "$rtl/common/fpv_sram_256x32.v"
   "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
   "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
 )
diff --git a/tests/unit/checker/run_faults.sh b/tests/unit/checker/run_faults.sh
--- a/tests/unit/checker/run_faults.sh
+++ b/tests/unit/checker/run_faults.sh
@@ -5,15 +5,16 @@ set -uo pipefail
 root=$(cd "$(dirname "$0")/../../.." && pwd)
 out=${BUILD:-$root/build}/unit/checker_faults
 rounds=${ROUNDS:-100}
+rtl=$(realpath "${CHECKER_RTL:-$root/rtl}")
 failed=0
+echo "rtl: $rtl"
 
 for patch in "$root"/tests/unit/checker/faults/*.patch; do
   name=$(basename "$patch" .patch)
   tree=$out/$name
   rm -rf "$tree"
-  mkdir -p "$tree/tests/unit"
-  cp -r "$root/rtl" "$tree/"
-  cp -r "$root/tests/unit/checker" "$tree/tests/unit/"
+  mkdir -p "$tree"
+  cp -r "$rtl" "$tree/rtl"
 
   # Apply the fault to a copy of the RTL
   if ! patch -s -p1 -d "$tree" < "$patch"; then
@@ -23,7 +24,7 @@ for patch in "$root"/tests/unit/checker/faults/*.patch; do
   fi
 
   # The testbench must fail on it
-  if LINT=0 BUILD="$tree/build" ROUNDS="$rounds" "$tree/tests/unit/checker/run.sh" > "$tree/run.log" 2>&1; then
+  if LINT=0 CHECKER_RTL="$tree/rtl" BUILD="$tree/build" ROUNDS="$rounds" "$root/tests/unit/checker/run.sh" > "$tree/run.log" 2>&1; then
     echo "fault $name: not detected"
     failed=1
   elif grep -q "^\[.*ERROR" "$tree/run.log"; then
diff --git a/tests/unit/checker/tb_angle_checker.sv b/tests/unit/checker/tb_angle_checker.sv
--- a/tests/unit/checker/tb_angle_checker.sv
+++ b/tests/unit/checker/tb_angle_checker.sv
@@ -174,6 +174,12 @@ module tb_angle_checker;
   slot_t    group_slot [4];
   bit       group_spoiled [4];
   bit       group_table_write_m = 0;
+  int       group_closed = -1000;
+  bit [15:0] group_number_m;
+  bit [5:0]  group_cal_sel_m;
+  bit [15:0] group_tol_pair_m;
+  bit [15:0] group_tol_seg_m;
+  bit [15:0] group_tol_early_m;
 
   bit        round_active_m = 0;
   bit [1:0]  round_tag_m;
@@ -185,12 +191,18 @@ module tb_angle_checker;
   bit [15:0] round_az0_m;
   bit [15:0] round_el0_m;
   bit        round_table_write_m;
+  bit [15:0] round_number_m;
+  bit [5:0]  round_cal_sel_m;
+  bit [15:0] round_tol_pair_m;
+  bit [15:0] round_tol_seg_m;
+  bit [15:0] round_tol_early_m;
 
   expected_t expected_q [$];
   int        discards_m = 0;
   int        missed_m [4] = '{default: 0};
   int        aborts_m [4] = '{default: 0};
   int        reason_seen [8] = '{default: 0};
+  int        reuse_ends_m = 0;
 
   function automatic bit [11:0] phase_at_tap(slot_t s, int tap);
     int k = tap - (int'(s.fp) - 2);
@@ -228,7 +240,7 @@ module tb_angle_checker;
       ch = 2'd0;
       sg = 2'd0;
     end
-    return {round_el0_m, round_az0_m, 1'b0, round_fp0_m, tag_round[round_tag_m], sg, ch, r};
+    return {round_el0_m, round_az0_m, 1'b0, round_fp0_m, round_number_m, sg, ch, r};
   endfunction
 
   task automatic issue_expected(bit [63:0] word);
@@ -247,7 +259,7 @@ module tb_angle_checker;
     int fp_min = 999;
     int fp_max = -1;
     int ang [4][2];
-    bit [5:0] cal_sel = tag_cal_sel[round_tag_m];
+    bit [5:0] cal_sel = round_cal_sel_m;
     for (int c = 3; c >= 0; c--) begin
       if (!group_slot[c].valid || group_spoiled[c]) begin
         reason = 6;
@@ -274,12 +286,12 @@ module tb_angle_checker;
         ang[p][0] = angle_of(group_slot, p, fp_min - 1, cal_sel);
         ang[p][1] = angle_of(group_slot, p, fp_min, cal_sel);
       end
-      if (beyond(ang[0][1], ang[1][1], tag_tol_pair[round_tag_m]) || beyond(ang[2][1], ang[3][1], tag_tol_pair[round_tag_m])) begin
+      if (beyond(ang[0][1], ang[1][1], round_tol_pair_m) || beyond(ang[2][1], ang[3][1], round_tol_pair_m)) begin
         reason = 2;
-      end else if (beyond(ang[0][0], ang[0][1], tag_tol_early[round_tag_m]) || beyond(ang[2][0], ang[2][1], tag_tol_early[round_tag_m])) begin
+      end else if (beyond(ang[0][0], ang[0][1], round_tol_early_m) || beyond(ang[2][0], ang[2][1], round_tol_early_m)) begin
         reason = 4;
-      end else if (segment >= 1 && (beyond(ang[0][1], int'($signed(round_az0_m)), tag_tol_seg[round_tag_m]) ||
-                                    beyond(ang[2][1], int'($signed(round_el0_m)), tag_tol_seg[round_tag_m]))) begin
+      end else if (segment >= 1 && (beyond(ang[0][1], int'($signed(round_az0_m)), round_tol_seg_m) ||
+                                    beyond(ang[2][1], int'($signed(round_el0_m)), round_tol_seg_m))) begin
         reason = 3;
       end
     end
@@ -300,20 +312,24 @@ module tb_angle_checker;
     end
   endtask
 
+  // End the open round as MISSING at the segment expected next, unless a check already failed it
+  task automatic end_missing();
+    if (round_reason_m == 0) begin
+      issue_expected(verdict_word(6, 0, round_expected_m));
+    end else begin
+      issue_expected(verdict_word(round_reason_m, round_chain_m, round_segment_m));
+    end
+  endtask
+
   task automatic close_group();
     group_open_m = 0;
+    group_closed = cycle;
     if (group_segment_m == 2'd0) begin
       if (round_active_m && group_tag_m == round_tag_m) begin
         discards_m++;
         return;
       end
-      if (round_active_m) begin
-        if (round_reason_m == 0) begin
-          issue_expected(verdict_word(6, 0, round_expected_m));
-        end else begin
-          issue_expected(verdict_word(round_reason_m, round_chain_m, round_segment_m));
-        end
-      end
+      if (round_active_m) end_missing();
       round_active_m = 1;
       round_tag_m = group_tag_m;
       round_expected_m = 0;
@@ -324,6 +340,11 @@ module tb_angle_checker;
       round_az0_m = 0;
       round_el0_m = 0;
       round_table_write_m = group_table_write_m;
+      round_number_m = group_number_m;
+      round_cal_sel_m = group_cal_sel_m;
+      round_tol_pair_m = group_tol_pair_m;
+      round_tol_seg_m = group_tol_seg_m;
+      round_tol_early_m = group_tol_early_m;
       evaluate_group(0);
     end else if (round_active_m && group_tag_m == round_tag_m && int'(group_segment_m) == round_expected_m) begin
       evaluate_group(int'(group_segment_m));
@@ -373,6 +394,11 @@ module tb_angle_checker;
       group_tag_m = tag;
       group_segment_m = segment;
       group_table_write_m = 0;
+      group_number_m = tag_round[tag];
+      group_cal_sel_m = tag_cal_sel[tag];
+      group_tol_pair_m = tag_tol_pair[tag];
+      group_tol_seg_m = tag_tol_seg[tag];
+      group_tol_early_m = tag_tol_early[tag];
       for (int k = 0; k < 4; k++) begin
         group_slot[k].valid = 0;
         group_spoiled[k] = 0;
@@ -392,6 +418,19 @@ module tb_angle_checker;
     end
   endtask
 
+  // Give a tag to a new round, which ends an open round of that tag. The model evaluates a group at
+  // once, so a tag given while a group is open or under evaluation would be placed wrongly and is
+  // flagged instead.
+  task automatic give_tag(int tag, int number);
+    if (group_open_m || cycle - group_closed < 30) fail_check($sformatf("testbench: tag %0d given within a group's window or evaluation", tag));
+    tag_round[tag] = 16'(number);
+    if (round_active_m && round_tag_m == 2'(tag) && round_number_m != 16'(number)) begin
+      $display("[%0d] tag %0d given to round %0d ends round %0d", cycle, tag, number, round_number_m);
+      reuse_ends_m++;
+      end_missing();
+    end
+  endtask
+
   // A table write marks the open round and a segment-0 group that will open one
   task automatic note_table_write();
     if (round_active_m) round_table_write_m = 1;
@@ -572,7 +611,7 @@ module tb_angle_checker;
   task automatic run_round(segment_plan_t plan [4], int gap, int first_segment = 0, int last_segment = 3);
     int tag = round_number % 4;
     int start = cycle + 4;
-    tag_round[tag] = 16'(round_number);
+    give_tag(tag, round_number);
     for (int k = first_segment; k <= last_segment; k++) begin
       schedule_segment(tag, k, plan[k], start + (k - first_segment) * gap);
     end
@@ -814,7 +853,7 @@ module tb_angle_checker;
     schedule_segment(tag, 1, plan[1], cycle + 10);
     wait_drained();
     wait_cycles(100);
-    tag_round[tag] = 16'(round_number);
+    give_tag(tag, round_number);
     schedule_segment(tag, 0, plan[0], cycle + 10);
     schedule_segment(tag, 2, plan[2], cycle + 260);
     round_number++;
@@ -855,6 +894,30 @@ module tb_angle_checker;
     expect_reason(0, "same-tag segment-0 group");
   endtask
 
+  // Stray reports of an old tag open a round, which ends when the intake gives that tag again
+  task automatic stray_round();
+    int tag;
+    int reuse_before;
+
+    // Send every segment-0 report with the next round's tag, and let the stray round pass segment 0
+    tag = next_tag();
+    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
+    set_params((tag + 1) % 4, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
+    for (int k = 0; k < 4; k++) plan[k] = plain_segment(44, 1);
+    for (int c = 0; c < 4; c++) plan[0].wrong_tag[c] = (tag + 1) % 4;
+    run_round(plan, 250);
+    settle();
+
+    // Give that tag to the next round
+    reuse_before = reuse_ends_m;
+    tag = next_tag();
+    set_params(tag, 6'($urandom()), 16'hFFFF, 16'hFFFF, 16'hFFFF);
+    for (int k = 0; k < 4; k++) plan[k] = plain_segment(44, 1);
+    run_round(plan, 250);
+    if (reuse_ends_m == reuse_before) fail_check("scenario stray round: giving its tag again did not end it");
+    expect_reason(0, "round on a tag taken back from a stray round");
+  endtask
+
   // Random rounds
   task automatic random_round(int index);
     int tag = next_tag();
@@ -938,10 +1001,11 @@ module tb_angle_checker;
       random_round(r);
       if (r % 50 == 49) $display("[%0d] %0d random rounds, %0d verdicts, %0d errors", cycle, r + 1, verdicts, errors);
     end
+    stray_round();
     background_reads = 0;
 
     // Close the last open round with a fresh segment-0 group
-    tag_round[next_tag()] = 16'(round_number);
+    give_tag(next_tag(), round_number);
     set_params(next_tag(), 6'd0, 16'hFFFF, 16'hFFFF, 16'hFFFF);
     plan[0] = plain_segment(10, 1);
     schedule_segment(next_tag(), 0, plan[0], cycle + 4);
@@ -959,8 +1023,10 @@ module tb_angle_checker;
       if (reason_seen[r] == 0) fail_check($sformatf("reason %0d never produced", r));
     end
     if (apb_waited == 0) fail_check("no table access ever waited for the checker");
+    if (reuse_ends_m == 0) fail_check("no round ended by the reuse of its tag");
     if (worst_latency > 60) fail_check($sformatf("verdict latency %0d cycles after the window closed", worst_latency));
-    $display("verdicts %0d, table reads %0d (%0d waited), discards %0d of %0d", verdicts, apb_reads, apb_waited, dut_discards, discards_m);
+    $display("verdicts %0d, table reads %0d (%0d waited), discards %0d of %0d, rounds ended by tag reuse %0d", verdicts, apb_reads, apb_waited,
+             dut_discards, discards_m, reuse_ends_m);
     $display("FIGURE checker_verdict_latency_cycles %0d", worst_latency);
     if (errors == 0) $display("PASS tb_angle_checker");
     else $error("FAIL tb_angle_checker: %0d errors", errors);

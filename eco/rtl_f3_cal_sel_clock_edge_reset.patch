--- a/rtl/top/fpv_angle_checker.v
+++ b/rtl/top/fpv_angle_checker.v
@@ -235,6 +235,15 @@
 
   assign tab_rdata = read_geo ? geo_captured : cal_captured;
 
+  // Reset the calibration set at a clock edge, since it forms the calibration table's address
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      round_cal_sel <= 6'd0;
+    end else if (new_round) begin
+      round_cal_sel <= group_cal_sel;
+    end
+  end
+
   // Track table writes from a segment-0 group's opening to its round's verdict
   wire group_candidate = group_open & (group_segment == 2'd0) & ~(round_active & (group_tag == round_tag));
 
@@ -313,7 +322,6 @@
       round_elevation0 <= 16'd0;
       round_table_write <= 1'b0;
       round_number <= 16'd0;
-      round_cal_sel <= 6'd0;
       round_tol_pair <= 16'd0;
       round_tol_seg <= 16'd0;
       round_tol_early <= 16'd0;
@@ -330,7 +338,6 @@
       round_elevation0 <= 16'd0;
       round_table_write <= group_table_write | table_write;
       round_number <= group_number;
-      round_cal_sel <= group_cal_sel;
       round_tol_pair <= group_tol_pair;
       round_tol_seg <= group_tol_seg;
       round_tol_early <= group_tol_early;

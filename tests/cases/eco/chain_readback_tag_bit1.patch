Loses bit 1 of the round tag in CIR_ROUND, so that the tag repeats every two completed rounds. The case
f5_block_read of the bench run apb_map must fail, because the tags around its long block then belong to
other rounds than the words read first and last.

--- a/rtl/chain/fpv_cir_bank_ctrl.v
+++ b/rtl/chain/fpv_cir_bank_ctrl.v
@@ -55,7 +55,7 @@
       end
       if (round_done) begin
         readback_bank <= current_bank;
-        rb_round <= {1'b1, round_tag};
+        rb_round <= {2'b10, round_tag[0]};
       end
     end
   end

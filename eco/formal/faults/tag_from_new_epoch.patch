Fault case: the loop writes the epoch of its own cycle as the tag, a cycle newer than the epoch that set the shift
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -303,7 +303,7 @@
 
   assign loop_halve = fetch_lag == 3'd0 && (fetch_increment & loop_full) != 4'd0;
   assign loop_next[63] = (fetch_from_loop ? loop_value[63] : fetch_halved) || loop_halve;
-  assign loop_next[62:60] = bank_epoch;
+  assign loop_next[62:60] = epoch;
 
   // Without a halving, a counter that is incremented is below 32,767 (a word with lag is decayed, so below
   // 16,384, and one without lag at 32,767 halves), so the saturating increment is the plain one here.

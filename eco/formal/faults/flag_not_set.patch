Fault case: a halving does not set the halved flag
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -302,7 +302,7 @@
   end
 
   assign loop_halve = fetch_lag == 3'd0 && (fetch_increment & loop_full) != 4'd0;
-  assign loop_next[63] = (fetch_from_loop ? loop_value[63] : fetch_halved) || loop_halve;
+  assign loop_next[63] = fetch_from_loop ? loop_value[63] : fetch_halved;
   assign loop_next[62:60] = bank_epoch;
 
   // Without a halving, a counter that is incremented is below 32,767 (a word with lag is decayed, so below

Fault case: a forced register read is tested as an increment of counter 0, so it halves a word whose counter 0 is full
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -301,7 +301,7 @@
     assign loop_full[k] = fetch_from_loop ? &loop_value[15*k +: 15] : &fetch_value[15*k +: 15];
   end
 
-  assign loop_halve = fetch_lag == 3'd0 && (fetch_increment & loop_full) != 4'd0;
+  assign loop_halve = fetch_lag == 3'd0 && ((fetch_increment | {3'b000, fetch_forced}) & loop_full) != 4'd0;
   assign loop_next[63] = (fetch_from_loop ? loop_value[63] : fetch_halved) || loop_halve;
   assign loop_next[62:60] = bank_epoch;
 

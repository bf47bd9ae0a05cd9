Fault case: the overflow test ignores the lag, so a lagging word whose source counter is 32,767 halves although its decayed counter is far below the limit
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -301,7 +301,7 @@
     assign loop_full[k] = fetch_from_loop ? &loop_value[15*k +: 15] : &fetch_value[15*k +: 15];
   end
 
-  assign loop_halve = fetch_lag == 3'd0 && (fetch_increment & loop_full) != 4'd0;
+  assign loop_halve = (fetch_increment & loop_full) != 4'd0;
   assign loop_next[63] = (fetch_from_loop ? loop_value[63] : fetch_halved) || loop_halve;
   assign loop_next[62:60] = bank_epoch;
 

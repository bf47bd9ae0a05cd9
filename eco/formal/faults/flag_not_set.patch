Fault case: a halving does not set the halved flag
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -300,7 +300,7 @@
   end
 
   assign loop_halve = fetch_lag == 3'd0 && (fetch_increment & loop_full) != 4'd0;
-  assign loop_next[63] = (fetch_from_loop ? loop_value[63] : fetch_halved) || loop_halve;
+  assign loop_next[63] = fetch_from_loop ? loop_value[63] : fetch_halved;
   assign loop_next[62:60] = bank_epoch;
 
   for (genvar k = 0; k < 4; k++) begin : counter

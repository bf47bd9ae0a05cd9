Fault case: the overflow test ignores bit 0, so a counter of 32,766 halves the word too
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -298,7 +298,7 @@
   // of the design before this change (which then leaves it as it is) shifted right. The loop thereby keeps
   // its increment and gains, after it, one gate and the final select.
   for (genvar k = 0; k < 4; k++) begin : full
-    assign loop_full[k] = fetch_from_loop ? &loop_value[15*k +: 15] : &fetch_value[15*k +: 15];
+    assign loop_full[k] = fetch_from_loop ? &loop_value[15*k+1 +: 14] : &fetch_value[15*k+1 +: 14];
   end
 
   assign loop_halve = fetch_lag == 3'd0 && (fetch_increment & loop_full) != 4'd0;

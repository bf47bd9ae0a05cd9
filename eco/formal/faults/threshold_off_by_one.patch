Fault case: the overflow test ignores bit 0, so a counter of 32,766 halves the word too
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -296,7 +296,7 @@
   // and the halved counters are therefore taken from the source beside the shifter, so the loop gains
   // only the final select.
   for (genvar k = 0; k < 4; k++) begin : full
-    assign loop_full[k] = &loop_source[15*k +: 15];
+    assign loop_full[k] = &loop_source[15*k+1 +: 14];
   end
 
   assign loop_halve = fetch_lag == 3'd0 && (fetch_increment & loop_full) != 4'd0;

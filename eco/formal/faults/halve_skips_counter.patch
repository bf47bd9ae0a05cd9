Fault case: the halving leaves counter 3 of the word as it was
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -314,7 +314,7 @@
     assign count = loop_decayed[15*k +: 15];
     assign kept = (fetch_increment[k] && count != 15'h7fff) ? count + 15'd1 : count;
     assign halved = fetch_increment[k] ? 15'h4000 : {1'b0, kept[14:1]};
-    assign loop_next[15*k +: 15] = loop_halve ? halved : kept;
+    assign loop_next[15*k +: 15] = (loop_halve && k != 3) ? halved : kept;
   end
 
   always_ff @(posedge bank_clk) begin

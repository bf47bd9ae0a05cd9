Fault case: the halving leaves counter 3 of the word as it was
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -308,7 +308,7 @@
     logic [14:0] halved;
     assign count = loop_decayed[15*k +: 15];
     assign halved = fetch_increment[k] ? 15'h4000 : {1'b0, loop_source[15*k+1 +: 14]};
-    assign loop_next[15*k +: 15] = loop_halve ? halved : fetch_increment[k] ? count + 15'd1 : count;
+    assign loop_next[15*k +: 15] = (loop_halve && k != 3) ? halved : fetch_increment[k] ? count + 15'd1 : count;
   end
 
   always_ff @(posedge bank_clk) begin

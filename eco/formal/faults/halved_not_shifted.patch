Fault case: a counter that halves without its own increment keeps its value instead of its half
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -313,7 +313,7 @@
     logic [14:0] halved;
     assign count = loop_decayed[15*k +: 15];
     assign kept = (fetch_increment[k] && count != 15'h7fff) ? count + 15'd1 : count;
-    assign halved = fetch_increment[k] ? 15'h4000 : {1'b0, kept[14:1]};
+    assign halved = fetch_increment[k] ? 15'h4000 : kept;
     assign loop_next[15*k +: 15] = loop_halve ? halved : kept;
   end
 

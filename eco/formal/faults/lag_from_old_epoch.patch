Fault case: the shift comes from the bank's copy of the epoch, a cycle older than the epoch that the loop writes as the tag
--- a/rtl/ltm_bank.sv
+++ b/rtl/ltm_bank.sv
@@ -274,7 +274,7 @@
     fetch_word <= read_word;
     fetch_increment <= read_increment;
     fetch_from_loop <= select_next[1];
-    fetch_lag <= epoch - source_tag;
+    fetch_lag <= bank_epoch - source_tag;
     fetch_value <= ({60{select_next[0]}} & (macro_of(read_word) ? macro_rdata[1][59:0] : macro_rdata[0][59:0]))
                  | ({60{select_next[2]}} & loop_value[59:0])
                  | ({60{select_next[3]}} & write_value[59:0])

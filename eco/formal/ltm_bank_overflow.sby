# Overflow rule of the bank loop, on the patched copy of the RTL. The macros are cut out, so their read data
# is free in every cycle, and every register starts from any value. A few bank clock edges then cover every
# word, lag and increment that the loop can see.

[tasks]
rule
cover

[options]
rule: mode bmc
cover: mode cover
depth 10
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top ltm_bank --blackboxed-module ltm_rf_128x64 ltm_clock_gate.sv ICGx2_ASAP7_75t_L.sv ltm_rf_128x64.sv ltm_bank.sv ltm_bank_overflow_check.sv
cutpoint -blackbox
prep -top ltm_bank

[files]
rtl/ltm_clock_gate.sv
rtl/ltm_bank.sv
$OVERFLOW_PROOF/ltm_rf_128x64.sv
tests/formal/ICGx2_ASAP7_75t_L.sv
$OVERFLOW_PROOF/ltm_bank_overflow_check.sv

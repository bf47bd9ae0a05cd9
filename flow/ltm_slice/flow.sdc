# Flow constraints: the functional mode with scan_en left free
source $::env(SLICE_FUNC_SDC)

# The flow times the shift paths alongside the functional ones, so that port buffering and hold repair cover scan_en
# and the chains. scan_en gets no delay, so its endpoints stay out of setup repair.
unset_case_analysis [get_ports scan_en]

# The bank loop must keep 60 ps of setup slack for the overflow ECO, so the flow times its register with 60 ps
# more setup uncertainty than sign-off does.
set_clock_uncertainty -setup 87 [get_pins {g_bank*.histogram_bank.loop_value*/CLK}]

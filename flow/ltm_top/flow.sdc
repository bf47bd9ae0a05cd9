# Flow constraints: the functional mode with scan_en left free
source $::env(TOP_FUNC_SDC)
source $::env(TOP_ASYNC_SDC)

# The flow times the shift paths alongside the functional ones, so that hold repair covers the
# chains. scan_en gets no delay, so its endpoints stay out of setup repair.
unset_case_analysis [get_ports scan_en]

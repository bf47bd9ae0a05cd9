# Overflow ECO constraints: the functional mode with scan_en left free

# The flow times the shift paths alongside the functional ones, so that hold repair covers the chains. The
# extra setup margin that the flow kept on the bank loop was held for this change and is not applied here.
source $::env(SLICE_FUNC_SDC)
unset_case_analysis [get_ports scan_en]

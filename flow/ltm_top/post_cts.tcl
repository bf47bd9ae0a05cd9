# Port budgets follow the tree, so the constraints are read again with the tree built before timing repair
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

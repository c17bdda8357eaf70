# After the clock tree: port budgets follow the built tree

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose

# After the clock tree: buffer sizing and branch balancing, then port budgets follow the built tree

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

source $::env(FLOW_DIR)/gate_trees.tcl
source $::env(FLOW_DIR)/clock_sizing.tcl
source $::env(FLOW_DIR)/cts_balance.tcl
source $::env(FLOW_DIR)/clock_reach.tcl
detailed_placement

repair_timing_helper
detailed_placement
check_placement -verbose

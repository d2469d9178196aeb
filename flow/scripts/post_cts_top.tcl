source $::env(TOP_SCRIPTS_DIR)/clock_balance_top.tcl
source $::env(TOP_SCRIPTS_DIR)/scan_restitch_top.tcl

# PORT BUDGETS ON THE BUILT TREE
# Budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

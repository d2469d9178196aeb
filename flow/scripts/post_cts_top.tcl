source $::env(TOP_SCRIPTS_DIR)/clock_balance_top.tcl
source $::env(TOP_SCRIPTS_DIR)/clock_split_top.tcl
source $::env(TOP_SCRIPTS_DIR)/scan_restitch_top.tcl

# PORT BUDGETS ON THE BUILT TREE
# Budgets count from the registers' mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# REPAIR
# The back-end hold margin applies from here on. Hold repair may add buffers up to 40% of the cells.
set ::env(HOLD_SLACK_MARGIN) $::env(BACK_HOLD_SLACK_MARGIN)
repair_timing_helper -max_buffer_percent 40

# The hold buffers on the pt_in chains join their area before legalization.
source $::env(TOP_SCRIPTS_DIR)/bus_areas_top.tcl
bus_areas_gather

# Hold buffers crowd the SRAMs' pin edges, where the halos leave few rows, and 552 of them found no
# site within the legalizer's default reach. They may move further, which only adds delay to paths
# that needed it.
if {[catch {detailed_placement -max_displacement {1000 300}} message]} {
  write_db $::env(RESULTS_DIR)/4_1_error.odb
  error "post_cts_top: detailed placement failed: $message"
}
bus_areas_settle
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# CONSTRAINTS OF ONE MODE
# The SDC is read as sign-off reads it, with SIGNOFF_MODE set and the tree built, and written back
# flat. The port delays then name the register that at_mean_arrival picked at both corners.
set mode $::env(SIGNOFF_MODE)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_sdc -no_timestamp $::env(TOP_VIEWS)/schorl_trc_$mode.sdc

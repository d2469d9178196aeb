# TIMING VIEW FOR ONE CORNER
set corner $::env(CORNERS)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::lane_views 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# write_timing_model adds the source latency to every arc, and the top brings its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name trc_mac_lane_$corner $::env(LANE_VIEWS)/trc_mac_lane_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/trc_mac_lane.lef
}

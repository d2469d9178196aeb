# TIMING VIEW FOR ONE CORNER
set corner $::env(CORNERS)
set views $::env(TOP_VIEWS)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# write_timing_model would count the outside drivers and the 4 fF port loads into every arc. The top's
# SDC has no switch for them, unlike the lane's, so both commands are replaced by empty procs before
# the SDC is read. With the load kept, the output arcs of run top-016 read 12 to 22 ps late at SS.
proc ::set_driving_cell {args} {}
proc ::set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name schorl_trc_$corner $views/schorl_trc_$corner.lib

# ABSTRACT AND NETLIST WITH SUPPLIES
# The netlist leaves out the same physical-only cells (fillers, taps) as the flow's 6_final.v.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/schorl_trc.lef
  source $::env(SCRIPTS_DIR)/util.tcl
  write_verilog -include_pwr_gnd -remove_cells [find_physical_only_masters] $views/schorl_trc_pg.v
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the leaf net of the nearest register on clk, so it is clocked like the flops around it.
# The tree builder names its leaf nets clknet_leaf_N_ROOT, which tells clk's leaves from pclk's and from gated ones.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  if {[string match clknet_leaf_*_clk [$net getName]]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $net $x $y]
  }
}

foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} continue
  lassign [$pin getAvgXY] found px py
  set best ""
  set distance inf
  foreach leaf $leaves {
    lassign $leaf net x y
    set length [expr {abs($x - $px) + abs($y - $py)}]
    if {$length < $distance} {
      set distance $length
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "post_cts_top: no register leaf for [$inst getName]"
  }
  $pin connect $best
}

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

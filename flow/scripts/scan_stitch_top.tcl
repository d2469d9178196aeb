# STITCH THE TOP'S CHAINS BY LOCATION
# Chains 0 to 15 shift on clk and chain 16 on pclk. Chain k of the first LANES passes through lane k's own
# chain first: scan_in[k] already reaches the lane's scan_in, and the top's flops follow its scan_out.
# SDFH has only QN, so every link inverts the shifted data.
set block [ord::get_db_block]
set core_chains 16
set apb_chain 16

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set upstream NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set upstream [$term getNet]
      }
    }
    set net $upstream
  }
  return ""
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 941 "scan_stitch_top: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Sort flops into a serpentine: up the west half of their strip, down the east half
proc serpentine {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $up $down] {lindex $entry 0}]
}

# SCAN FLOPS BY CLOCK
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch $source {
    clk { lappend core_flops [list $inst $x $y] }
    pclk { lappend apb_flops [list $inst $x $y] }
    default { utl::error FLW 942 "scan_stitch_top: [$inst getName] is clocked by '$source'" }
  }
}

# CHAIN HEADS
# Lane chains take the strips nearest their lanes, so the lanes sit west to east like the strips.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trc_mac_lane"} {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    lappend lanes [list $lane $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set lane_count [llength $lanes]
set lane_strips {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend lane_strips [expr {round($lane * ($core_chains - 1) / double(max(1, $lane_count - 1)))}]
}
set other_strips {}
for {set strip 0} {$strip < $core_chains} {incr strip} {
  if {$strip ni $lane_strips} {
    lappend other_strips $strip
  }
}

set heads {}
set strips {}
foreach entry $lanes strip $lane_strips {
  lassign $entry lane inst
  set lane_out [$inst findITerm scan_out]
  if {[$lane_out getNet] eq "NULL"} {
    $lane_out connect [odb::dbNet_create $block "scan_lane${lane}_out"]
  }
  lappend heads [$lane_out getNet]
  lappend strips $strip
}
for {set chain $lane_count} {$chain < $core_chains} {incr chain} {
  lappend heads [port_net $block "scan_in\[$chain\]"]
  lappend strips [lindex $other_strips [expr {$chain - $lane_count}]]
}

# STRIPS
set by_x [lsort -real -index 1 $core_flops]
set per_strip [expr {int(ceil([llength $by_x] / double($core_chains)))}]
set orders {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {[lindex $strips $chain] * $per_strip}]
  lappend orders [serpentine [lrange $by_x $first [expr {$first + $per_strip - 1}]]]
}
lappend heads [port_net $block "scan_in\[$apb_chain\]"]
lappend orders [serpentine $apb_flops]

# LINKS
# A chain never ends on a synchronizer's first stage, which would then feed a port besides its second stage.
set lengths {}
for {set chain 0} {$chain <= $apb_chain} {incr chain} {
  set order [lindex $orders $chain]
  set last [lindex $order end]
  if {[regexp {stage1_q} [$last getName]] && [llength $order] > 1} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }
  set previous [lindex $heads $chain]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low. Move the port onto the chain's end and remove the tie with its buffers.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set upstream NULL
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set upstream [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $upstream
  }
  lappend lengths [llength $order]
}
utl::info FLW 943 "scan_stitch_top: [llength $core_flops] clk flops in $core_chains chains, [llength $apb_flops] pclk flops in one, top flops per chain: $lengths"

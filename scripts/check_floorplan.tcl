# INPUTS
set odb_file build/top/results/asap7/schorl_trc/base/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
set config_file flow/top/config.mk
if {[info exists ::env(CHECK_CONFIG)]} {
  set config_file $::env(CHECK_CONFIG)
}
set make_file flow/top.mk
set command_file flow/top/command.mk
set plan_file ""
if {[info exists ::env(CHECK_FLOORPLAN)]} {
  set plan_file $::env(CHECK_FLOORPLAN)/floorplan.tcl
}

# RULES
set halo 1.08                   ;# row keep-out around every macro
set site 0.054
set row_min 14.0                ;# shortest row beside a macro
set channel_min 14.0            ;# rows between the pins of a column pair
set utilization_max 0.70        ;# cells and macros over the core at placement
set aspect_range {1.5 1.7}
set corner_share 0.25           ;# APB pins within this share of the width from the west corner
set chains 17
set core_chains 16

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

foreach file [concat [list $odb_file $config_file $make_file $command_file] [expr {$plan_file eq "" ? {} : [list $plan_file]}]] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}
if {[catch {read_db $odb_file} message]} {
  puts "FAIL cannot read $odb_file: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL $odb_file holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# FLOW SETTINGS
set settings {}
foreach file [list $config_file $make_file $command_file] {
  set channel [open $file]
  foreach line [split [string map {"\\\n" " "} [read $channel]] "\n"] {
    if {[regexp {^(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$} $line -> key value]} {
      dict set settings $key [string trim $value]
    }
  }
  close $channel
}
foreach {key expected} {MAX_ROUTING_LAYER M7 MIN_ROUTING_LAYER M2 CORNERS {slow fast} CORNER WC SYNTH_HIERARCHICAL 1} {
  if {![dict exists $settings $key] || [dict get $settings $key] ne $expected} {
    fail "flow setting $key is '[expr {[dict exists $settings $key] ? [dict get $settings $key] : {}}]', not '$expected'"
  } else {
    pass "flow setting $key = $expected"
  }
}
if {![dict exists $settings TOP_DONT_USE] || [lsearch [dict get $settings TOP_DONT_USE] DFFHQx4*] < 0} {
  fail "DFFHQx4 is not in the flow's DONT_USE_CELLS"
}
if {![dict exists $settings TOP_MAKE] || ![regexp {NUM_CORES=\$\(TOP_CORES\)} [dict get $settings TOP_MAKE]]
    || ![dict exists $settings TOP_CORES] || ![string is integer -strict [dict get $settings TOP_CORES]]} {
  fail "NUM_CORES is not pinned on make's command line"
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
  fail [format "outline %.2f x %.2f um has aspect %.2f" $die_width $die_height $aspect]
} else {
  pass [format "outline %.2f x %.2f um, aspect %.2f, long side east-west" $die_width $die_height $aspect]
}

set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
if {$utilization > $utilization_max} {
  fail [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
} else {
  pass [format "utilization %.1f%% (cells and macros over the core)" [expr {100 * $utilization}]]
}

# MACRO ORIENTATION
# Every macro's pins are on one side edge: SRAMs on the west edge of their master, lanes on the north.
# Column 0 faces west, columns 1 to 6 face each other in pairs, bank 0 lies north of bank 1, the tables
# face each other in a pair and the staging macro faces west.
proc facing {inst} {
  set orientation [$inst getOrient]
  if {[[$inst getMaster] getName] eq "trc_mac_lane"} {
    return [dict get {R0 north MY north MX south R180 south} $orientation]
  }
  return [dict get {R0 west MX west MY east R180 east R90 south MXR90 south R270 north MYR90 north} $orientation]
}
set columns {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set side [facing $inst]
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      regexp {g_column\[(\d+)\]\.g_bank\[(\d+)\]} $name -> column bank
      set wanted [expr {$column == 0 || $column % 2 == 0 ? "west" : "east"}]
      dict set columns $column $bank $box
    }
    fakeram7_256x32 {
      regexp {g_set\[(\d+)\]} $name -> table_set
      set wanted [expr {$table_set == 0 ? "east" : "west"}]
    }
    fakeram7_64x256 {
      set wanted west
    }
    trc_mac_lane {
      set wanted north
    }
    default {
      set wanted $side
    }
  }
  if {$side ne $wanted} {
    fail "$name ([$inst getOrient]) faces $side, not $wanted"
  }
}
if {[dict size $columns] != 7} {
  fail "[dict size $columns] track-store columns, not 7"
}
dict for {column banks} $columns {
  if {[dict size $banks] != 2 || [[dict get $banks 0] yMin] <= [[dict get $banks 1] yMin]} {
    fail "track-store column $column: bank 0 is not north of bank 1"
  }
}
foreach {left right} {1 2 3 4 5 6} {
  if {[dict exists $columns $left 0] && [dict exists $columns $right 0]} {
    set gap [um [expr {[[dict get $columns $right 0] xMin] - [[dict get $columns $left 0] xMax]}]]
    if {$gap < $channel_min + 2 * $halo} {
      fail [format "channel of columns %d and %d is %.2f um wide" $left $right $gap]
    }
  }
}
pass "[llength $macros] macros checked for orientation and channels"

# ROWS IN THE CHANNELS
# The slice registers need rows between the halos of each column pair and in the west column beside
# column 0, allowing one site for the rows' snap to the site grid. A channel cut to nothing by the row cutter left the field without a single row (top run 007).
proc row_cover {x0 x1 y0 y1} {
  # Share of the height y0..y1 that rows spanning x0..x1 cover.
  set covered 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] <= $x0 + 1e-3 && [um [$box xMax]] >= $x1 - 1e-3} {
      set low [expr {max($y0, [um [$box yMin]])}]
      set high [expr {min($y1, [um [$box yMax]])}]
      if {$high > $low} {
        set covered [expr {$covered + $high - $low}]
      }
    }
  }
  return [expr {$covered / ($y1 - $y0)}]
}
set channel_gaps {}
if {[dict exists $columns 0 0]} {
  set first [um [[dict get $columns 0 0] xMin]]
  lappend channel_gaps "west column" [expr {$first - $halo - $site - $channel_min}] [expr {$first - $halo - $site}] 0
}
foreach {left right} {1 2 3 4 5 6} {
  if {[dict exists $columns $left 0] && [dict exists $columns $right 0]} {
    set x0 [expr {[um [[dict get $columns $left 0] xMax]] + $halo + $site}]
    lappend channel_gaps "channel of columns $left and $right" $x0 [expr {$x0 + $channel_min}] $left
  }
}
set bare_channels 0
foreach {label x0 x1 column} $channel_gaps {
  foreach bank {0 1} {
    if {![dict exists $columns $column $bank]} continue
    set box [dict get $columns $column $bank]
    set cover [row_cover $x0 $x1 [um [$box yMin]] [um [$box yMax]]]
    if {$cover < 0.9} {
      incr bare_channels
      fail [format "%s: rows %.1f um wide cover %.0f%% of bank %d's height" $label $channel_min [expr {100 * $cover}] $bank]
    }
  }
}
if {[llength $channel_gaps] == 0} {
  fail "no channel found to check for rows"
} elseif {$bare_channels == 0} {
  pass "[expr {[llength $channel_gaps] / 4}] channels have rows $channel_min um wide beside both banks"
}

# MACRO PINS ON TRACKS
# A macro's pins on M4 are 24 nm squares, and the router reaches one only with an M4 track through
# its centre. SRAMs a quarter track off stopped detailed routing (DRT-0255, top run 009).
proc pin_centre_y {inst master_y} {
  # R0 and MY keep the master's y, MX and R180 mirror it about the macro's height.
  set box [$inst getBBox]
  if {[$inst getOrient] in {MX R180}} {
    return [expr {[$box yMax] - $master_y}]
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "[$inst getName] stands at [$inst getOrient], which the pin check does not read"
  }
  return [expr {[$box yMin] + $master_y}]
}
set off_track 0
set pins_checked 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          fail "no M4 track grid"
          break
        }
        lassign [$grid getGridPatternY 0] origin count step
        set centre [pin_centre_y $inst [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        incr pins_checked
        if {($centre - $origin) % $step != 0} {
          if {[incr off_track] <= 5} {
            fail [format "%s/%s: M4 pin centre at y %.3f um is off the M4 tracks" [$inst getName] [[$iterm getMTerm] getName] [um $centre]]
          }
        }
      }
    }
  }
}
if {$pins_checked == 0} {
  fail "no macro pin on M4 found"
} elseif {$off_track == 0} {
  pass "$pins_checked macro pins on M4 are centred on M4 tracks"
} else {
  fail "$off_track of $pins_checked macro pins on M4 are off the M4 tracks"
}

# MACROS ON THEIR PLANNED SITES
if {$plan_file ne ""} {
  source $plan_file
  set moved 0
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    switch [[$inst getMaster] getName] {
      fakeram_256x64 {
        regexp {g_column\[(\d+)\]\.g_bank\[(\d+)\]} $name -> column bank
        set site [dict get $floorplan_track_store [list $column $bank]]
      }
      fakeram7_256x32 {
        regexp {g_context\[(\d+)\]\.g_set\[(\d+)\]} $name -> context table_set
        set site [dict get $floorplan_tables [list $context $table_set]]
      }
      fakeram7_64x256 {
        set site $floorplan_staging
      }
      trc_mac_lane {
        regexp {g_lane\[(\d+)\]} $name -> lane
        set site [dict get $floorplan_lanes $lane]
      }
    }
    lassign $site x y orientation
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 0.06 || abs([um [$box yMin]] - $y) > 0.28 || [$inst getOrient] ne $orientation} {
      fail [format "%s stands at %.3f %.3f %s, planned %.3f %.3f %s" $name [um [$box xMin]] [um [$box yMin]] \
        [$inst getOrient] $x $y $orientation]
      incr moved
    }
  }
  if {[um [$die xMax]] != [lindex $floorplan_die 2] || [um [$die yMax]] != [lindex $floorplan_die 3]} {
    fail "die differs from the plan's $floorplan_die"
  } elseif {$moved == 0} {
    pass "die and every macro as planned"
  }
}

# KEEP-OUTS
# No cell stands within the halo of a macro, and no row shorter than the shortest channel remains.
set keepout [expr {round($halo * $dbu) - 1}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set area [$macro getBBox]
    if {[$box xMax] > [$area xMin] - $keepout && [$box xMin] < [$area xMax] + $keepout &&
        [$box yMax] > [$area yMin] - $keepout && [$box yMin] < [$area yMax] + $keepout} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] stands within the halo of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $halo um of a macro"
}
set short_rows 0
foreach row [$block getRows] {
  set width [um [[$row getBBox] dx]]
  if {$width < $row_min} {
    if {[incr short_rows] <= 5} {
      fail [format "row %s is %.2f um long" [$row getName] $width]
    }
  }
}
if {$short_rows == 0} {
  pass "no row shorter than $row_min um"
}

# PINS
proc pin_of {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    return {}
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}
proc edge_of {pin} {
  lassign $pin layer x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$y1 >= [$die yMax]} { return north }
  if {$y0 <= [$die yMin]} { return south }
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  return inside
}

set sides {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [string map {\\ {}} [$term getName]]
  set base [regsub {\[\d+\]$} $name {}]
  set pin [pin_of $block [$term getName]]
  if {![llength $pin]} {
    fail "$name has no pin"
    continue
  }
  if {$base in {cl_valid cl_ready cl_data clk rst_n}} {
    set wanted west
  } elseif {$base in {out_valid out_ready out_data}} {
    set wanted east
  } elseif {$base eq "pt_in"} {
    set wanted north
  } else {
    set wanted south
  }
  set side [edge_of $pin]
  if {$side ne $wanted} {
    fail "$name is on the $side edge, not $wanted"
  }
  set x [um [expr {([lindex $pin 1] + [lindex $pin 3]) / 2}]]
  if {$base in {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr} && $x > $corner_share * $die_width} {
    fail [format "%s at x %.2f um is not near the west corner" $name $x]
  }
  if {$base in {scan_en scan_in scan_out} && $x > 0.5 * $die_width} {
    fail [format "%s at x %.2f um is not in the west half" $name $x]
  }
  dict set sides $base $side
}
pass "pin sides of [dict size $sides] ports"

# PASS-THROUGH PINS AND CORRIDOR
set corridor {}
for {set bit 0} {$bit < 288} {incr bit} {
  set north [pin_of $block "pt_in\[$bit\]"]
  set south [pin_of $block "pt_out\[$bit\]"]
  if {![llength $north] || ![llength $south]} {
    fail "pt_in\[$bit\] or pt_out\[$bit\] has no pin"
    continue
  }
  if {[lindex $north 0] ne "M7" || [lindex $south 0] ne "M7"} {
    fail "pt_in\[$bit\] on [lindex $north 0] and pt_out\[$bit\] on [lindex $south 0], not both on M7"
  }
  if {[lindex $north 1] != [lindex $south 1] || [lindex $north 3] != [lindex $south 3]} {
    fail "pt_in\[$bit\] and pt_out\[$bit\] stand at different x"
  }
  lappend corridor [lindex $north 1] [lindex $north 3]
}
if {[llength $corridor]} {
  set window [list [tcl::mathfunc::min {*}$corridor] [tcl::mathfunc::max {*}$corridor]]
  set crossing 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 1]} {
          incr crossing
        }
      }
    }
  }
  if {$crossing} {
    fail "$crossing M7 supply shapes cross the pass-through pins' window"
  } else {
    pass [format "pt_in and pt_out match on M7 in a window of %.2f um that no M7 strap crosses" \
      [um [expr {[lindex $window 1] - [lindex $window 0]}]]]
  }
}

# ROUTING LAYERS
set top_routing [[[$block getTech] findLayer M7] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_routing} {
        incr high
      }
    }
  }
}
foreach term [$block getBTerms] {
  set pin [pin_of $block [$term getName]]
  if {[llength $pin] && [[[$block getTech] findLayer [lindex $pin 0]] getRoutingLevel] > $top_routing} {
    incr high
  }
}
if {$high} {
  fail "$high supply shapes or pins above M7"
} else {
  pass "no pin or supply shape above M7"
}

# SCAN CHAINS
# Each scan_in[k] leads through scan flops, and lane k's own chain for the first lanes, to scan_out[k].
# Chains 0 to 15 hold only flops on clk and chain 16 only flops on pclk.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# The scan loads of a net, through buffers and inverters: SI pins, lane scan_in pins and scan_out ports
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port [$term getName]]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq "trc_mac_lane" && $pin eq "scan_in"} {
        lappend found [list lane $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops without scan"
}

set lane_count [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] trc_mac_lane]]
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set wanted_clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set lanes {}
  set last ""
  set ended ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain splits or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ended [string map {\\ {}} $object]
      break
    } elseif {$kind eq "lane"} {
      lappend lanes [string map {\\ {}} [$object getName]]
      set net [[$object findITerm scan_out] getNet]
    } else {
      set clock [clock_source [[$object findITerm CLK] getNet]]
      if {$clock ne $wanted_clock} {
        fail "chain $chain holds [$object getName] on '$clock'"
      }
      set last [$object getName]
      set net [[$object findITerm QN] getNet]
      incr length
    }
    if {$length > 100000} {
      fail "chain $chain loops"
      break
    }
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on $ended"
  }
  set wanted_lanes [expr {$chain < $lane_count ? [list "u_array/g_lane\[$chain\].u_lane"] : {}}]
  if {$lanes ne $wanted_lanes} {
    fail "chain $chain passes through lanes '$lanes', not '$wanted_lanes'"
  }
  if {[regexp {stage1_q} $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  }
  incr chained $length
  puts [format "     chain %2d: %5d flops%s" $chain $length [expr {[llength $lanes] ? " and [lindex $lanes 0]" : ""}]]
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "$chains chains hold all $scan_flops scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
exit 0

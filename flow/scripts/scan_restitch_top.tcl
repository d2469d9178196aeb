# SCAN CHAINS IN CLOCK-LEAF ORDER
# The chains were stitched by location before the tree existed, so neighbours on a chain often sit on
# leaves 40 to 150 ps apart, and each such link needs hold buffers in shift. Once the tree is built,
# every chain keeps its flops, head and tail, and is reordered so that the flops of one leaf follow
# each other: leaves in nearest-neighbour order from the chain's head, flops in nearest-neighbour
# order within a leaf. Buffers that served only the old links are removed.
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The scan flop whose SI the net reaches, directly or through buffers, with the net at its SI.
proc next_link {net buffers_name} {
  upvar 1 $buffers_name buffers
  set front [list $net]
  for {set depth 0} {$depth < 50 && [llength $front]} {incr depth} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst $current]
        }
        if {[is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend buffers $inst
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return {}
}

# The pin that feeds a port: the input of the buffer chain that serves the port alone, or the port
# itself. A buffer that also drives logic stays where it is, since in run 011 moving such a buffer
# onto a new chain end rewired pt_out[119] to another flop.
proc tail_pin {port} {
  set pin $port
  set net [$port getNet]
  while {1} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$driver eq "NULL" || ![is_buffer $driver] || $loads != 1} {
      return $pin
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
}

# The net that reaches a port through buffers, shared or not.
proc port_source {port} {
  set net [$port getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# SYNCHRONIZER STAGES
# A synchronizer's first stage may feed its second stage only, so in a chain it goes right before that
# flop. The second stage is the flop whose D the first stage's output reaches, directly or through up
# to three inverters or buffers.
proc second_stage {flop} {
  set front [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return ""
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Nearest-neighbour order of items {key x y} from a start point; returns the keys and the last point.
proc tour {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      lassign $item key ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lassign [lindex $items $best] key x y
    lappend order $key
    set items [lreplace $items $best $best]
  }
  list $order $x $y
}

# CHAINS AS STITCHED
set chains 17
set total 0
set all_buffers {}
set links {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set lane [$block findInst "u_array/g_lane\\\[$chain\\\].u_lane"]
  if {$lane ne "NULL"} {
    set head [[$lane findITerm scan_out] getNet]
    lassign [[$lane findITerm scan_out] getAvgXY] found start_x start_y
  } else {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set head [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set start_x [$box xMin]
    set start_y [$box yMin]
  }
  set flops {}
  set first_net ""
  set net $head
  while {1} {
    set link [next_link $net all_buffers]
    if {![llength $link]} break
    lassign $link flop si_net
    if {$first_net eq ""} {
      set first_net $si_net
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set tail [tail_pin [$block findBTerm "scan_out\[$chain\]"]]
  if {[port_source [$block findBTerm "scan_out\[$chain\]"]] ne $net} {
    utl::error FLW 981 "scan_restitch_top: chain $chain does not end on scan_out\[$chain\]"
  }
  incr total [llength $flops]
  lappend links [list $chain $first_net $tail $flops $start_x $start_y]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  utl::error FLW 982 "scan_restitch_top: the chains hold $total of $scan_flops scan flops"
}

set first_stages {}
foreach entry $links {
  foreach flop [lindex $entry 3] {
    if {![regexp {stage1_q} [$flop getName]]} continue
    set second [second_stage $flop]
    if {$second eq ""} {
      utl::warn FLW 984 "scan_restitch_top: no second stage found for [$flop getName]"
      continue
    }
    dict set first_stages $second $flop
  }
}
set first_flops [dict values $first_stages]

# CHAIN TAILS
# Each chain ends on its leaf whose flops come nearest the mean clock arrival of their clock, and the
# tour visits that leaf last. The last flop drives scan_out, so sign-off holds it within 55.5 ps of the
# mean like any port register, while the balance, which runs before this, kept the old tails' leaves as
# built and not these. Left where the tour ended, the tails of chains 8 and 11 in run top-021 stood 53
# and 55 ps after the mean at SS here, and 69 and 63 ps at sign-off.
estimate_parasitics -placement

proc flop_arrival {flop} {
  set pin [get_pins [string map {\\ {}} "[$flop getName]/CLK"]]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    return {}
  }
  list [get_name [lindex $clocks 0]] [sta::pin_property $pin arrival_max_rise]
}

proc average {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

set flop_arrivals {}
set by_clock {}
foreach entry $links {
  foreach flop [lindex $entry 3] {
    set found [flop_arrival $flop]
    if {![llength $found]} continue
    dict set flop_arrivals $flop $found
    dict lappend by_clock {*}$found
  }
}
set clock_means [dict map {clock values} $by_clock {average $values}]

# NEW ORDER
set lengths {}
set tail_offsets {}
set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach entry $links {
  lassign $entry chain first_net tail flops x y
  set leaves {}
  foreach flop $flops {
    if {$flop in $first_flops} continue
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set last_leaf ""
  set last_offset inf
  dict for {leaf members} $leaves {
    set offsets {}
    foreach flop $members {
      if {![dict exists $flop_arrivals $flop]} continue
      lassign [dict get $flop_arrivals $flop] clock arrival
      lappend offsets [expr {$arrival - [dict get $clock_means $clock]}]
    }
    if {[llength $offsets] && abs([average $offsets]) < abs($last_offset)} {
      set last_leaf $leaf
      set last_offset [average $offsets]
    }
  }
  lappend tail_offsets [format %+.1f $last_offset]

  set groups {}
  dict for {leaf members} $leaves {
    if {$leaf eq $last_leaf} continue
    lappend groups [list $leaf {*}[centre $members]]
  }
  lassign [tour $groups $x $y] leaf_order x y
  if {$last_leaf ne ""} {
    lappend leaf_order $last_leaf
  }
  set order {}
  foreach leaf $leaf_order {
    set items {}
    foreach flop [dict get $leaves $leaf] {
      lappend items [list $flop {*}[$flop getLocation]]
    }
    lassign [tour $items $x $y] flop_order x y
    lappend order {*}$flop_order
  }

  # Each first stage goes right before its second stage, so no chain ends on one.
  set placed {}
  foreach flop $order {
    if {[dict exists $first_stages $flop]} {
      lappend placed [dict get $first_stages $flop]
    }
    lappend placed $flop
  }
  set order $placed
  set last [lindex $order end]
  if {[regexp {stage1_q} [$last getName]] && [llength $order] > 1} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }

  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous $first_net

  # A chain whose first flop hung on its scan_in port directly gets a buffer at the port, since a port
  # must meet a buffer. In run top-021 scan_in[11] drove a flop's SI with nothing between, which failed
  # sign-off's port buffer rule.
  if {[llength [$first_net getBTerms]] > 0 && [llength [$first_net getITerms]] == 0} {
    set port [lindex [$first_net getBTerms] 0]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set bx [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set by [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set head_net [odb::dbNet_create $block "scan_in_head_$chain"]
    [$buffer findITerm A] connect $first_net
    [$buffer findITerm Y] connect $head_net
    set previous $head_net
    incr port_buffers
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # PORT BUFFER
  # The new last flop's output usually drives logic as well, and a port must meet a buffer.
  set loads 0
  foreach iterm [$previous getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  # A port and its net share a name in the written netlist. A net that keeps the port's name after
  # the port leaves it would be joined to the port again there, with two drivers.
  set old_net [$tail getNet]
  $tail disconnect
  if {[string match *dbBTerm $tail] && $old_net ne "NULL" && [$old_net getName] eq [$tail getName]} {
    $old_net rename "scan_out_logic_$chain"
  }
  if {[string match *dbBTerm $tail] && $loads > 0} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set box [[lindex [$tail getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set bx [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set by [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $tail connect $port_net
    incr port_buffers
  } else {
    $tail connect $previous
  }
  lappend lengths "[llength $order]/[dict size $leaves]"
}
global_connect

# Buffers left without a load, and then the buffers in front of them
set removed 0
set remaining [lsort -unique $all_buffers]
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach buffer $remaining {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set found 1
    } else {
      lappend kept $buffer
    }
  }
  set remaining $kept
}
utl::info FLW 988 "scan_restitch_top: chain tails by chain, ps from their clock's mean arrival: $tail_offsets"
utl::info FLW 983 "scan_restitch_top: $total flops reordered by clock leaf, [dict size $first_stages] first stages before their second, $port_buffers port buffers added, $removed buffers removed, flops/leaves by chain: $lengths"

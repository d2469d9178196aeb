source $::env(SCRIPTS_DIR)/load.tcl

# ROUNDS
# The first round repairs on the first route's extracted wires. Its new nets are timed on their global
# routes, which in trial top-022b read setup -19.0 ps and hold +3.0 ps, and -91.7 and -27.5 ps once
# routed and extracted. So a second round repairs again on the first round's extracted wires, where
# only its own few changes are estimated.
set round $::env(ECO_ROUND)
if {$round eq "first"} {
  set start_db 5_3_fillcell.odb
  set start_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
  set start_markers $::env(REPORTS_DIR)/5_route_drc.rpt
  set stem 5_4_eco_route_first
} elseif {$round eq "second"} {
  set start_db 5_4_eco_route_first.odb
  set start_spef $::env(RESULTS_DIR)/5_4_eco_route_first.spef
  set start_markers $::env(REPORTS_DIR)/5_4_eco_route_first_drc.rpt
  set stem 5_4_eco_route
} else {
  utl::error FLW 989 "eco_route: ECO_ROUND is '$round', not first or second"
}
load_design $start_db 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_SCRIPTS_DIR)/eco_names_top.tcl
file delete -force $::env(REPORTS_DIR)/5_4_eco_check_drc.rpt

# UNTOUCHED NETS
# Held as special nets, the untouched wires kept their timing, but they left the repair's new long
# nets no room where the rows are full. In run top-022's first pass the new nets of 40 to 76 um
# across the band south of the track-store field came out at about four times their length (30 fF),
# and setup read -382.4 ps, hold -83.8 ps, against -19.0 and +3.0 ps on their global routes. So the
# router gets every net, as in run top-020's ECO, and starts from the routed wires.
set hold_untouched 0

# ROUTED ECO
# Setup misses at SS get larger cells or buffers, hold misses at FF delay buffers, and pins over the
# slew or capacitance limit larger drivers or buffers. The changes stay small and every cell that
# existed before keeps its place. A repair that runs on every net of the top (run top-013's ECO,
# 10,159 nets routed again) left the router at 23,000 to 51,000 violations and did not end
# (runs/eco-013.rst).
#
# The router routes only the nets of new, resized or moved cells, and every other net keeps its wires
# (HELD NETS below). The threshold swaps of the metal-free ECO come after this stage, on its extracted
# wires. In run top-020, where they came before it and the router moved every wire, setup went from
# +5.6 to -6.7 ps and hold from -3.8 to -24.7 ps. With no cell to change, the stage keeps the first
# route's wires.

# GLOBAL ROUTE AND PARASITICS
# Fill cells leave no free site, so they go first. The global router keeps every routed net's guide
# and routes only the nets that change (incremental mode). With the flow's layer adjustment of 0.10
# it found the band south of the track-store field full and led the repair's new nets round it,
# down to the die's south edge (run top-022: guides of a net whose pins lie at y 62.3 um reached
# y 2.3 um, and 40 um of span became 206 um of wire). The ECO's router takes every net and clears
# local overflow itself, so the global router gets the whole capacity and may leave overflow.
remove_fillers
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
global_route -start_incremental

# Repair times every net that it changes on that net's own global route, and every other net on its
# extracted wires. Without a parasitics source (EST-0027) run top-024's round timed its new nets with
# no wire and its changed nets on their first-route extraction, and estimated setup -150.0 ps and 27
# slew pins against -306.6 ps and 173 once routed. The extracted wires are read after the estimate
# and timed once before repair. A dry session that read them without that report saw 65 slew
# violations in repair_design instead of 322, on global-route estimates of unchanged nets. The
# legalizer's grid must exist before the estimate, because a buffer inserted under global-route
# parasitics is legalized at once, and without the grid the session stopped on SIGFPE.
check_placement
estimate_parasitics -global_routing

# The parasitics are extracted with the final report's rules, from the first route by a session of
# its own (5_4_eco_before.spef) and from the first round by that round.
foreach corner {slow fast} {
  read_spef -corner $corner $start_spef
}
# The global-route estimate of a long data net read 15 to 27% under its extraction in run top-020,
# where the stage repaired at 5% and left pins at up to 438 ps, so slew and capacitance take the
# flow's 20%.
set setup_margin 5.0
set hold_margin 3.0
set slew_margin 20
set cap_margin 20

proc report_state {label} {
  foreach min_max {max min} {
    set paths [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      utl::error FLW 970 "eco_route: no $min_max path found"
    }
    set slack($min_max) [get_property [lindex $paths 0] slack]
  }
  utl::info FLW 971 [format "eco_route: %s: worst setup %.2f ps, worst hold %.2f ps, %d slew, %d capacitance pins over their limits" \
    $label $slack(max) $slack(min) [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_state "before"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}

# REPAIR
# The flow's stages each set the cells that repair may not use, and a session of its own must too. A
# dry session of this script without it inserted HB4xp67, one of those cells.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_SCRIPTS_DIR)/eco_clock_top.tcl
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Setup repair may size cells up and add buffers, but may not swap pins, clone gates or remove
# buffers. Those change which net a pin is on while its cell keeps its master and place, so the old
# net would be held with wires to pins that it no longer owns. Run top-021's first route read -83.8 ps
# at SS, on x1 flop outputs and buffers driving 23 to 39 fF of wire.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_buffer_percent 2 -verbose
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_buffer_percent 2 -verbose

# PORT BUFFERS
# Sign-off wants a buffer between every digital port and the logic. In run top-021 port scan_in[11]
# drove a scan flop's SI directly: the scan stitch after placement had hung the flop on the port, and
# no repair buffered it (run top-020 had a hold buffer there by chance). The stitch after the tree now
# buffers such a chain head (scan_restitch_top.tcl). Here, an input port whose net still reaches
# anything other than a buffer gets one, and every cell that the port fed moves behind it. Clock ports
# are left to the tree.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  set bare 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
      set bare 1
    }
  }
  if {!$bare || $clock} continue
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_buffer_master "eco_port_buffer_[llength $port_buffers]"]
  set new_net [odb::dbNet_create $block "eco_port_net_[llength $port_buffers]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend port_buffers $name
}
global_connect
utl::info FLW 948 "eco_route: [llength $port_buffers] input ports buffered: $port_buffers"

# MARKERS OF THE FIRST ROUTE
# Runs top-016 to top-021 left their last markers at the south mouth of channel 2, where the cells
# stand at about 94% of the area and the supply takes M5 to M7. In run top-021 the repair put new
# buffers there and nets beside the markers were routed again between held wires: 214 of 216 markers
# stayed there, and the detours read setup -265.5 ps. Releasing every net within 3 um of a marker
# made it worse on the same database (339 markers after the first pass, setup -258.7 ps). So no new,
# resized or moved cell may stand within zone_halo of a first-route marker (a hard placement blockage
# while the cells are legalized). In the second round the zone lies around the first round's markers.
set zone_halo 2.0 ;# um
set bin_size [expr {5 * $dbu}]
proc box_bins {x1 y1 x2 y2} {
  set keys {}
  for {set i [expr {$x1 / $::bin_size}]} {$i <= $x2 / $::bin_size} {incr i} {
    for {set j [expr {$y1 / $::bin_size}]} {$j <= $y2 / $::bin_size} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}
proc binned_hit {bins x1 y1 x2 y2} {
  foreach key [box_bins $x1 $y1 $x2 $y2] {
    if {![dict exists $bins $key]} continue
    foreach box [dict get $bins $key] {
      lassign $box a1 b1 a2 b2
      if {$a1 <= $x2 && $x1 <= $a2 && $b1 <= $y2 && $y1 <= $b2} {
        return 1
      }
    }
  }
  return 0
}

set zone_boxes {}
set zone_bins {}
set first_markers 0
proc read_markers {file_name} {
  set report [open $file_name]
  set text [read $report]
  close $report
  set markers [regexp -all -inline \
    {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text]
  if {[llength $markers] != 6 * [regexp -all {violation type:} $text]} {
    utl::error FLW 950 "eco_route: [regexp -all {violation type:} $text] markers in $file_name,\
      [expr {[llength $markers] / 6}] read"
  }
  return $markers
}
foreach {match sources x1 y1 x2 y2} [read_markers $start_markers] {
  set box [list [expr {round(($x1 - $zone_halo) * $dbu)}] [expr {round(($y1 - $zone_halo) * $dbu)}] \
    [expr {round(($x2 + $zone_halo) * $dbu)}] [expr {round(($y2 + $zone_halo) * $dbu)}]]
  lappend zone_boxes $box
  foreach key [box_bins {*}$box] {
    dict lappend zone_bins $key $box
  }
  incr first_markers
}

# BUS PLAN AREAS
# The chains_north region keeps every cell outside its group out of the north area, so new buffers on
# the pt_in chains join the group before legalization. In a database from the flow every older chain
# cell is already grouped and every output register flop is in its rows, so only new or resized cells
# should move here. An older cell that does move is legalized and routed again like a new one.
source $::env(TOP_SCRIPTS_DIR)/bus_areas_top.tcl
bus_areas_gather

# PLACEMENT
# Cells that existed before, at the same size and place, are locked, so that only new, resized and
# gathered cells move. These keep a free site on either side, so that they change no neighbour's pin
# access. On run top-017's database, without that, the router stopped once on an untouched flop's
# scan-enable pin without an access point (DRT-1231) and had to start again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    dpl::set_padding_inst $inst 1 1
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set core [$block getCoreArea]
set zone_blockages {}
foreach box $zone_boxes {
  lassign $box x1 y1 x2 y2
  set x1 [expr {max($x1, [$core xMin])}]
  set y1 [expr {max($y1, [$core yMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set y2 [expr {min($y2, [$core yMax])}]
  if {$x1 < $x2 && $y1 < $y2} {
    lappend zone_blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  }
}
set zone_cells 0
foreach inst $locked {
  set bbox [$inst getBBox]
  foreach box $zone_boxes {
    lassign $box x1 y1 x2 y2
    if {[$bbox xMin] < $x2 && $x1 < [$bbox xMax] && [$bbox yMin] < $y2 && $y1 < [$bbox yMax]} {
      incr zone_cells
      break
    }
  }
}
set unlocked_in_zone 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM FIXED COVER} || [[$inst getMaster] isBlock]} continue
  set bbox [$inst getBBox]
  foreach box $zone_boxes {
    lassign $box x1 y1 x2 y2
    if {[$bbox xMin] < $x2 && $x1 < [$bbox xMax] && [$bbox yMin] < $y2 && $y1 < [$bbox yMax]} {
      incr unlocked_in_zone
      break
    }
  }
}
utl::info FLW 949 "eco_route: [llength $zone_blockages] placement blockages within $zone_halo um of the first\
  route's $first_markers markers, over $zone_cells locked cells; $unlocked_in_zone new or changed cells there before legalization"
if {[catch {detailed_placement} message]} {
  utl::error FLW 972 "eco_route: detailed placement failed: $message"
}
foreach blockage $zone_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
bus_areas_settle

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
set changed 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# PINS WITHOUT ACCESS
# The router can stop on an untouched pin that has no access point (DRT-1231, run top-022 on a flop's
# D pin), and a second call in the same session would route every net from its guides. flow/top.mk
# then lists the pins in the round's access file and starts the round again, and their nets lose
# their wires too.
set access_file $::env(RESULTS_DIR)/${stem}_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  set pins [regexp -all -inline {\S+} [read $file]]
  close $file
  foreach pin_name $pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 903 "eco_route: [file tail $access_file] names $pin_name, whose cell is not found"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 903 "eco_route: [file tail $access_file] names $pin_name, which is no connected pin"
    }
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
  }
  utl::info FLW 904 "eco_route: nets of [llength $pins] pins without access point routed again"
}

# OLD WIRES
# The global router frees the tracks of a wire only when it takes that wire off a net itself. A wire
# destroyed by this script before the incremental route stays in the router's grid as a blockage. In
# run top-024 the 1,013 old wires left the band south of the track-store field full, the touched
# nets' guides took 64.4 mm for 33.7 mm of pin spans, round through the field and the lanes'
# channels, and the detailed router followed them (63.0 mm). With the old wires left to the global
# router, the guides on that database took 37.4 mm. Nets that it does not route again (the pins
# without access point) lose their wires after it.
global_route -end_incremental -allow_congestion
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}

# Repair and the global router can also leave a net without its wires while none of its cells has
# changed. Such nets are routed again too.
set stripped 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wired $name] && ![dict exists $touched $name] && [$net getWire] eq "NULL"} {
    dict set touched $name $net
    incr stripped
  }
}
utl::info FLW 973 "eco_route: $changed cells new, resized or moved; [dict size $touched] nets touched,\
  $destroyed wires destroyed after the global route, $stripped nets without wires after repair"
report_state "after repair, global-route parasitics on changed nets"
set routed_again [expr {[dict size $touched] > 0}]

# HELD NETS
# From a routed database the router takes nets with wires as routed only in its first three
# iterations. After them it rips up any net near a marker, clock nets too, and a second call in the
# same session routes every net again (run top-020's retry after DRT-1231, 35,516 markers).
# Every routed net that the ECO did not touch is therefore handed to the router as a special net,
# with its shapes copied into special boxes and its own wire detached, and gets that wire back after
# routing. Its pins are special too, so the router needs no access point on them.
#
# Their guides go, since the router rejects a special net's guides (DRT-0218). Their stored access
# points go as well, because the router's write-back stops on signal 11 at a special pin that
# still has one.
set held {}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

proc wire_shapes {wire} {
  set shapes {}
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

if {$routed_again && $hold_untouched} {
  set held_shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [wire_shapes $wire]
    set special_wire [odb::dbSWire_create $net ROUTED]
    # COREWIRE, since the router reads a NONE box as a wire extended by half its width
    foreach shape $shapes {
      odb::dbSBox_create $special_wire {*}[lrange $shape 1 end] COREWIRE
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
      $iterm clearPrefAccessPoints
    }
    lappend held [list $net $wire [join $shapes]]
    incr held_shapes [llength $shapes]
  }
  utl::info FLW 944 "eco_route: [llength $held] nets held with $held_shapes shapes"
}

# DETAILED ROUTE
# Run top-020's ECO, whose router took every net from the global-route guides, ended at 7 markers
# after 15 iterations, with the first route's last markers cleared. Starting from the routed wires
# needs fewer, so the first round stops after 12. The second round goes on to 20: in run top-025 it
# stopped at 12 with its count still falling (84, 84, 15, 15, 6, 6), and its three shorts went only
# in a third round. A pin left without an access point beside a new cell (DRT-1231) stops the
# stage, since a second call in the same session would route every net again.
set end_iter [expr {$round eq "second" ? 20 : 12}]
set route_report $::env(REPORTS_DIR)/${stem}_drc.rpt
if {!$routed_again} {
  file copy -force $start_markers $route_report
} elseif {[catch {
  detailed_route -output_drc $route_report -droute_end_iter $end_iter \
    -verbose 1 -drc_report_iter_step 5
} message]} {
  utl::error FLW 974 "eco_route: detailed routing failed: $message"
}

# The held nets get their own wires back, and each must come back exactly as it went.
foreach entry $held {
  lassign $entry net wire shapes
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 945 "eco_route: the router gave the held net [$net getName] a wire"
  }
  $wire attach $net
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  if {[join [wire_shapes $wire]] ne $shapes} {
    utl::error FLW 946 "eco_route: the held net [$net getName] came back with other wires"
  }
}
if {![design_is_routed]} {
  utl::error FLW 969 "eco_route: the design has unrouted nets after detailed routing"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/${stem}.odb.tmp

# MARKERS
# The router can miss rules between held and new wires (a corner spacing on M4 on the lane), so the
# stage after the second round checks the areas of the nets that either round routed, in the written
# database and after this session has given back its memory (eco_check_top.tcl).
set routed_names [expr {$routed_again ? [dict keys $touched] : {}}]
if {$round eq "second"} {
  set first_file [open $::env(OBJECTS_DIR)/5_4_eco_route_first_nets.txt]
  lappend routed_names {*}[split [string trim [read $first_file]] \n]
  close $first_file
}
set routed_file [open $::env(OBJECTS_DIR)/${stem}_nets.txt w]
puts $routed_file [join [lsort -unique $routed_names] \n]
close $routed_file
set report [open $route_report]
set text [read $report]
close $report
utl::info FLW 968 "eco_route: [regexp -all {violation type:} $text] markers after detailed routing"

# CLOSING REPORT
# Extracted from the new wires with the final report's rules, after the database is written, since
# extraction drops the router's patches from the wires in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${stem}.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/${stem}.spef
}
report_state "after routing, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
file rename -force $::env(RESULTS_DIR)/${stem}.odb.tmp $::env(RESULTS_DIR)/${stem}.odb

read_db $::env(RESULTS_DIR)/5_4_eco_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(NUM_CORES)

# CHECK AROUND THE ROUTED NETS
# The routed ECO hands every net that it does not touch to the router as a special net, and the
# router then misses some rules between those and the new wires (on the lane a corner spacing on M4
# between a held via and a new one). The router's own checker, run here on the written database,
# sees every net as it is. Its markers that name a routed net are added to the routed ECO's report,
# which the metal-free ECO counts. On run top-020's database this session took
# 12.7 GB and 7.5 minutes for 51 areas. With the areas merged into 12 large boxes and the guides
# kept, it took 32.7 GB.
set routed {}
set names [open $::env(OBJECTS_DIR)/5_4_eco_route_nets.txt]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set routed $name $net
  }
}
close $names

# The checker needs no guides, and it reads all of them again for every area (in memory only).
foreach net [$block getNets] {
  $net clearGuides
}

# AREAS
# 10 um tiles within 1 um of a routed net's shape, each run of neighbouring tiles in a row checked
# as one box, so that no box grows over the whole block.
set tile [expr {10 * $dbu}]
set tiles {}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
dict for {name net} $routed {
  $path_iterator begin [$net getWire]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      for {set i [expr {([$shape xMin] - $dbu) / $tile}]} {$i <= ([$shape xMax] + $dbu) / $tile} {incr i} {
        for {set j [expr {([$shape yMin] - $dbu) / $tile}]} {$j <= ([$shape yMax] + $dbu) / $tile} {incr j} {
          dict set tiles $j $i 1
        }
      }
    }
  }
}
set boxes {}
dict for {j row} $tiles {
  set columns [lsort -integer [dict keys $row]]
  set first [lindex $columns 0]
  set last $first
  foreach i [lrange $columns 1 end] {
    if {$i == $last + 1} {
      set last $i
      continue
    }
    lappend boxes [list [expr {$first * $tile}] [expr {$j * $tile}] [expr {($last + 1) * $tile}] [expr {($j + 1) * $tile}]]
    set first $i
    set last $i
  }
  if {$first ne ""} {
    lappend boxes [list [expr {$first * $tile}] [expr {$j * $tile}] [expr {($last + 1) * $tile}] [expr {($j + 1) * $tile}]]
  }
}

# CHECK
set check [open $::env(REPORTS_DIR)/5_4_eco_check_drc.rpt.tmp w]
foreach box $boxes {
  drt::check_drc -box $box -output_file $::env(OBJECTS_DIR)/5_4_eco_check_box.rpt
  set box_report [open $::env(OBJECTS_DIR)/5_4_eco_check_box.rpt]
  puts -nonewline $check [read $box_report]
  close $box_report
}
close $check

# MARKERS
set marker_pattern {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]*\n}
set report [open $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt]
set text [read $report]
close $report
set check [open $::env(REPORTS_DIR)/5_4_eco_check_drc.rpt.tmp]
set added 0
foreach {marker sources} [regexp -all -inline $marker_pattern [read $check]] {
  if {[string first $marker $text] >= 0} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    if {[dict exists $routed [string map {\\/ /} $name]] || [dict exists $routed $name]} {
      append text $marker
      incr added
      break
    }
  }
}
close $check
set report [open $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt w]
puts -nonewline $report $text
close $report
utl::info FLW 956 "eco_check: [llength $boxes] areas checked, $added markers added, [regexp -all {violation type:} $text] markers in all"

set blocking {}
foreach {marker sources} [regexp -all -inline $marker_pattern $text] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
    # The report escapes the dividers inside flat names.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\/ /} $name]]
    }
    if {$net ne "NULL" && ![dict exists $routed [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set blocking [$net getName] 1
    }
  }
}
if {[dict size $blocking]} {
  utl::info FLW 957 "eco_check: held nets in markers: [dict keys $blocking]"
}
file rename -force $::env(REPORTS_DIR)/5_4_eco_check_drc.rpt.tmp $::env(REPORTS_DIR)/5_4_eco_check_drc.rpt

# MACRO SITES
# floorplan_top.py gives a site for each track-store column and bank, each table, the staging macro and each
# lane. The instances are found by master and by their generate indices.
source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set placed 0

proc place_on_site {inst site} {
  lassign $site x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      regexp {g_column\[(\d+)\]\.g_bank\[(\d+)\]} $name -> column bank
      place_on_site $inst [dict get $floorplan_track_store [list $column $bank]]
    }
    fakeram7_256x32 {
      regexp {g_context\[(\d+)\]\.g_set\[(\d+)\]} $name -> context table_set
      place_on_site $inst [dict get $floorplan_tables [list $context $table_set]]
    }
    fakeram7_64x256 {
      place_on_site $inst $floorplan_staging
    }
    trc_mac_lane {
      regexp {g_lane\[(\d+)\]} $name -> lane
      place_on_site $inst [dict get $floorplan_lanes $lane]
    }
    default {
      continue
    }
  }
  incr placed
}

set planned [expr {[dict size $floorplan_track_store] + [dict size $floorplan_tables] + 1 + [dict size $floorplan_lanes]}]
if {$placed != $planned} {
  utl::error FLW 931 "macros_top: $placed macros found for $planned sites"
}

# PASS-THROUGH STATIONS
# Each station's flops are held in a fence just inside its edge, across the corridor. The fence is
# inclusive, so the port buffers that the flow adds later may sit in it too. Synthesis names the second
# station's flops after pt_out, so a pass-through flop that is not in station 1 is taken for station 2.
set dbu [$block getDbUnitsPerMicron]
set groups {}
foreach station {station1 station2} {
  set region [odb::dbRegion_create $block $station]
  $region setRegionType INCLUSIVE
  lassign [dict get $floorplan_fences $station] x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  dict set groups $station [odb::dbGroup_create $region $station]
}

set members {station1 0 station2 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_passthru/* $name] || ![[$inst getMaster] isSequential]} continue
  set station [expr {[string match *station1_q* $name] ? "station1" : "station2"}]
  [dict get $groups $station] addInst $inst
  dict incr members $station
}
dict for {station count} $members {
  if {$count != 288} {
    utl::error FLW 932 "macros_top: $count flops for $station, 288 planned"
  }
}

# The scan flops have only QN, so synthesis puts an inverter behind each station. Each joins the fence of
# the flop that drives it, or station 1's when a port does. Left out, they were placed 50 um west of the
# corridor and pulled all 288 bits across the field (top run 005).
set inverters 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_passthru/* $name] || [[$inst getMaster] isSequential]} continue
  set station station1
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach source [[$term getNet] getITerms] {
      if {[$source isOutputSignal] && [string match u_passthru/* [[$source getInst] getName]]
          && ![string match *station1_q* [[$source getInst] getName]]} {
        set station station2
      }
    }
  }
  [dict get $groups $station] addInst $inst
  incr inverters
}
utl::info FLW 935 "macros_top: $inverters pass-through inverters held with their stations"

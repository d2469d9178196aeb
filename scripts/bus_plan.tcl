# INPUTS
# bus_plan.py sets the database, the SPEF (empty for a draft), the slow-corner Liberty files and the result file.
set odb_file $::env(BUS_PLAN_ODB)
set spef_file $::env(BUS_PLAN_SPEF)
set result_file $::env(BUS_PLAN_RESULT)
set result [open $result_file w]
fconfigure $result -buffering line

proc record {args} {
  puts $::result [join $args "\t"]
}
proc stop {message} {
  record error $message
  puts "bus_plan: $message"
  close $::result
  exit 1
}

foreach library $::env(BUS_PLAN_LIBS) {
  if {![file readable $library]} {
    stop "cannot read $library"
  }
  read_liberty $library
}
if {[catch {read_db $odb_file} message]} {
  stop "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]
record database $odb_file

# BUSES AND STATIONS
# Each station is a name pattern for its flops and the region it must sit in ("" where the plan gives none).
# A pattern's first group, where it has one, is the track-store column.
set stations {
  cluster   peek      {^u_ingest/(?:offer_q\[\d+\]|offer_valid)\$}        ""
  cluster   input     {^u_ingest/accept(?:_track|_row|_first|_y|_z)?(?:\[\d+\])?\$} ""
  cluster   ready     {^u_ingest/cl_ready\$}                               ""
  read      slice     {^u_track_store/g_column\[(\d)\]\.column_read_q\[\d+\]\$} channel
  read      transport {^u_track_store/read_word\[\d+\]\$}                  ""
  write     transport {^u_track_store/back_word_q\[\d+\]\$}                ""
  write     register  {^u_track_store/g_column\[(\d)\]\.column_write_q\[\d+\]\$} channel
  passthru  station1  {^u_passthru/station1_q\[\d+\]\$}                    station1
  passthru  station2  {^u_passthru/(?:pt_out|station2_q)\[\d+\]\$}         station2
  output    packer    {^u_rans/u_packer/write_word\[\d+\]\$}               ""
  output    register  {^u_rans/u_packer/out_data\[\d+\]\$}                 east
}
set memories {
  read   {{^u_track_store/g_column\[\d\]\.g_bank\[\d\]\.u_sram/u_macro$} rd_out}
  write  {{^u_track_store/g_column\[\d\]\.g_bank\[\d\]\.u_sram/u_macro$} wd_in}
  output {{^u_rans/u_packer/u_staging/u_macro$} {wd_in rd_out}}
}
set ports {
  cluster  {cl_valid cl_ready cl_data}
  passthru {pt_in pt_out}
  output   {out_data}
}

proc plain {name} {
  return [string map {\\ {}} $name]
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set members {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {[$master isBlock]} {
    lappend macros $inst
    dict for {bus memory} $memories {
      if {[regexp [lindex $memory 0] $name]} {
        dict lappend members $bus,memory $inst
      }
    }
    continue
  }
  if {![$master isSequential]} continue
  foreach {bus station pattern region} $stations {
    if {[regexp $pattern $name]} {
      dict lappend members $bus,$station $inst
    }
  }
}

# REGIONS
# Fences are the database's regions. A column's channel runs from the pin edge of its SRAMs to the next macro or
# the core edge, over the height of its SRAMs. The east column starts at the west edge of its macros.
set core [$block getCoreArea]
set regions {}
foreach region [$block getRegions] {
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    stop "region [$region getName] has [llength $boxes] boxes, one expected"
  }
  set box [lindex $boxes 0]
  dict set regions [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set columns {}
set east_edge [$core xMax]
foreach inst $macros {
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  if {[regexp {^u_track_store/g_column\[(\d)\]} $name -> column]} {
    dict lappend columns $column $inst
  } elseif {[string match u_rans/* $name]} {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
if {$east_edge < [$core xMax]} {
  dict set regions east [list $east_edge [$core yMin] [$core xMax] [$core yMax]]
}

dict for {column insts} $columns {
  set y0 [$core yMax]
  set y1 [$core yMin]
  set sides {}
  foreach inst $insts {
    set box [$inst getBBox]
    set y0 [expr {min($y0, [$box yMin])}]
    set y1 [expr {max($y1, [$box yMax])}]
    # The SRAM's pins are on the west edge of its master.
    lappend sides [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
    set x_min [$box xMin]
    set x_max [$box xMax]
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    stop "track-store column $column has its banks facing different ways"
  }
  if {$sides eq "west"} {
    set x0 [$core xMin]
    set x1 $x_min
    foreach other $macros {
      set box [$other getBBox]
      if {[$box xMax] <= $x_min && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set x0 [expr {max($x0, [$box xMax])}]
      }
    }
  } else {
    set x0 $x_max
    set x1 [$core xMax]
    foreach other $macros {
      set box [$other getBBox]
      if {[$box xMin] >= $x_max && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set x1 [expr {min($x1, [$box xMin])}]
      }
    }
  }
  dict set regions channel$column [list $x0 $y0 $x1 $y1]
}
dict for {name box} $regions {
  record region $name {*}[lmap value $box {format %.3f [um $value]}]
}

# STATION PLACES
# A station is summed up by its flop count, bounding box and centre, and by how many flops sit inside its
# region. A station in the channels is also summed up column by column.
proc region_of {region pattern inst} {
  if {$region eq "channel"} {
    regexp $pattern [plain [$inst getName]] -> column
    return channel$column
  }
  return $region
}
proc places {insts region pattern} {
  set inside 0
  set outsider -
  set bounds {}
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    if {![llength $bounds]} {
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $bounds x0 y0 x1 y1
      set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    if {$region eq ""} continue
    set key [region_of $region $pattern $inst]
    if {![dict exists $::regions $key]} {
      stop "no region $key in the database"
    }
    lassign [dict get $::regions $key] x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      incr inside
    } elseif {$outsider eq "-"} {
      set outsider [format "%s at %.2f %.2f" [plain [$inst getName]] [um [$box xMin]] [um [$box yMin]]]
    }
  }
  set count [llength $insts]
  if {!$count} {
    return [list 0 $inside - - - - - - $outsider]
  }
  set bounds [lmap value $bounds {format %.2f [um $value]}]
  set centre [list [format %.2f [um [expr {$sum_x / $count}]]] [format %.2f [um [expr {$sum_y / $count}]]]]
  return [list $count $inside {*}$bounds {*}$centre $outsider]
}

foreach {bus station pattern region} $stations {
  set insts [expr {[dict exists $members $bus,$station] ? [dict get $members $bus,$station] : {}}]
  set summary [places $insts $region $pattern]
  record station $bus $station [lindex $summary 0] [expr {$region eq "" ? "-" : $region}] {*}[lrange $summary 1 end]
  if {$region ne "channel"} continue
  set by_column {}
  foreach inst $insts {
    dict lappend by_column [region_of $region $pattern $inst] $inst
  }
  foreach key [lsort [dict keys $by_column]] {
    record column $bus $station $key {*}[places [dict get $by_column $key] $region $pattern]
  }
}

# BUS NETS
# A bus's nets are those on its stations' D and QN pins, its SRAM data pins and its ports, followed through
# any buffers and inverters that the flow put on them. A branch that only feeds scan inputs is the chain's
# wire, not the bus's, and is left out.
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}
proc scan_only {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    if {[[$term getMTerm] getName] ni {SI scan_in} || [repeater [$term getInst]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}
proc bus_nets {seeds} {
  set found {}
  set pending $seeds
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $found $net] || [$net isSpecial]} continue
    if {[$net getSigType] in {POWER GROUND CLOCK} || [scan_only $net]} continue
    dict set found $net 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![repeater $inst]} continue
      foreach other [$inst getITerms] {
        if {[$other getSigType] in {POWER GROUND}} continue
        lappend pending [$other getNet]
      }
    }
  }
  return [dict keys $found]
}

set nets {}
foreach bus {cluster read write passthru output} {
  set seeds {}
  foreach {name insts} $members {
    lassign [split $name ,] owner station
    if {$owner ne $bus} continue
    foreach inst $insts {
      if {$station eq "memory"} {
        set data_pins [lindex [dict get $memories $bus] 1]
        foreach term [$inst getITerms] {
          if {[regsub {\[\d+\]$} [[$term getMTerm] getName] {}] in $data_pins} {
            lappend seeds [$term getNet]
          }
        }
      } else {
        foreach pin {D QN Q} {
          set term [$inst findITerm $pin]
          if {$term ne "NULL"} {
            lappend seeds [$term getNet]
          }
        }
      }
    }
  }
  if {[dict exists $ports $bus]} {
    foreach term [$block getBTerms] {
      if {[regsub {\[\d+\]$} [plain [$term getName]] {}] in [dict get $ports $bus]} {
        lappend seeds [$term getNet]
      }
    }
  }
  dict set nets $bus [bus_nets $seeds]
}

# WIRE BY LAYER
# Routed wires are decoded path by path; a segment's length is the distance between its end points on the
# centre line. Wire over a macro body is counted apart, since the pass-through may use M5 only there.
set bodies [lmap inst $macros {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
proc over_macros {x0 y0 x1 y1} {
  set length 0
  foreach body $::bodies {
    lassign $body bx0 by0 bx1 by1
    if {$x0 == $x1} {
      if {$x0 <= $bx0 || $x0 >= $bx1} continue
      set low [expr {max(min($y0, $y1), $by0)}]
      set high [expr {min(max($y0, $y1), $by1)}]
    } else {
      if {$y0 <= $by0 || $y0 >= $by1} continue
      set low [expr {max(min($x0, $x1), $bx0)}]
      set high [expr {min(max($x0, $x1), $bx1)}]
    }
    if {$high > $low} {
      incr length [expr {$high - $low}]
    }
  }
  return $length
}

set routed_nets 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
dict for {bus bus_net_list} $nets {
  set lengths {}
  set covered {}
  set routed 0
  set unrouted 0
  foreach net $bus_net_list {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
      }
      continue
    }
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      set last [odb::dbWirePath_point_get $path]
      while {[$paths getNextShape $shape]} {
        set point [odb::dbWirePathShape_point_get $shape]
        if {[[odb::dbWirePathShape_shape_get $shape] isSegment]} {
          set layer [[odb::dbWirePathShape_layer_get $shape] getName]
          set x0 [$last getX]
          set y0 [$last getY]
          set x1 [$point getX]
          set y1 [$point getY]
          dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          dict incr covered $layer [over_macros $x0 $y0 $x1 $y1]
        }
        set last $point
      }
    }
  }
  incr routed_nets $routed
  record nets $bus [llength $bus_net_list] $routed $unrouted
  dict for {layer length} $lengths {
    record layer $bus $layer [format %.3f [um $length]] [format %.3f [um [dict get $covered $layer]]]
  }
}
record routed $routed_nets

# PARASITICS AND CONSTRAINTS
# The tree builder's nets tell a database with a clock tree. There the SDC's port budgets take the mean
# clock arrival, which it measures on propagated clocks once clock_tree_built is set.
set tree 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    set tree 1
    break
  }
}
if {$spef_file ne ""} {
  if {![file readable $spef_file]} {
    stop "cannot read $spef_file"
  }
  read_spef $spef_file
  record parasitics spef $spef_file
} else {
  source flow/scripts/rc_top.tcl
  estimate_parasitics -placement
  record parasitics placement -
}
set ::clock_tree_built $tree
read_sdc constraints/schorl_trc.sdc
if {$tree} {
  set_propagated_clock [all_clocks]
}
record clocks [expr {$tree ? "propagated" : "ideal"}]

# STAGE SLACK
# Each stage runs from a set of start points to a set of end points, "*" for any. The worst setup path of the
# stage is reported, at the slow corner in function mode.
proc station_insts {key} {
  if {![dict exists $::members $key]} {
    stop "no instances for $key"
  }
  return [lmap inst [dict get $::members $key] {sta::find_instance [$inst getName]}]
}
proc station_pins {key pin} {
  return [lmap inst [station_insts $key] {sta::find_pin "[get_full_name $inst]/$pin"}]
}
proc memory_pins {key pins} {
  set found {}
  foreach inst [dict get $::members $key] {
    foreach term [$inst getITerms] {
      if {[regsub {\[\d+\]$} [[$term getMTerm] getName] {}] in $pins} {
        lappend found [sta::find_pin "[plain [$inst getName]]/[[$term getMTerm] getName]"]
      }
    }
  }
  return $found
}

set stages {
  cluster  "pins to peek register"                {[get_ports {cl_valid cl_data[*]}]}   {[station_pins cluster,peek D]}
  cluster  "peek to input register"               {[station_insts cluster,peek]}        {[station_pins cluster,input D]}
  cluster  "input register to compute band"       {[station_insts cluster,input]}       *
  cluster  "ready register to pin"                {[station_insts cluster,ready]}       {[get_ports cl_ready]}
  read     "SRAM to slice register"               {[station_insts read,memory]}         {[station_pins read,slice D]}
  read     "slice to transport register"          {[station_insts read,slice]}          {[station_pins read,transport D]}
  read     "transport register to compute band"   {[station_insts read,transport]}      *
  write    "compute band to transport register"   *                                     {[station_pins write,transport D]}
  write    "transport to write register"          {[station_insts write,transport]}     {[station_pins write,register D]}
  write    "write register to SRAM"               {[station_insts write,register]}      {[memory_pins write,memory wd_in]}
  passthru "north pins to station 1"              {[get_ports {pt_in[*]}]}              {[station_pins passthru,station1 D]}
  passthru "station 1 to station 2"               {[station_insts passthru,station1]}   {[station_pins passthru,station2 D]}
  passthru "station 2 to south pins"              {[station_insts passthru,station2]}   {[get_ports {pt_out[*]}]}
  output   "packer register to staging SRAM"      {[station_insts output,packer]}       {[memory_pins output,memory wd_in]}
  output   "staging SRAM to output register"      {[station_insts output,memory]}       {[station_pins output,register D]}
  output   "output register to east pins"         {[station_insts output,register]}     {[get_ports {out_data[*]}]}
}
foreach {bus stage from to} $stages {
  set options {}
  if {$from ne "*"} {
    lappend options -from [subst $from]
  }
  if {$to ne "*"} {
    lappend options -to [subst $to]
  }
  set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    record stage $bus $stage - - -
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  record stage $bus $stage [format %.1f $slack] $start $end
}

record done
close $result
exit 0

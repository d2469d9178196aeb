# HOLD MARGIN
set ::env(HOLD_SLACK_MARGIN) $::env(BACK_HOLD_SLACK_MARGIN)

# CELL PADDING
set ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) $::env(BACK_CELL_PAD_IN_SITES)

# BUS PLAN AREAS AFTER THE REPAIR
# The stage repairs timing and legalizes with no hook in between, so its repair is wrapped. The hold
# buffers that it adds on the pt_in chains join their area and are legalized, and their nets are routed
# again, before the stage's own legalization.
source $::env(TOP_SCRIPTS_DIR)/bus_areas_top.tcl
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper {*}$args
  global_route -start_incremental
  bus_areas_gather
  if {[catch {detailed_placement -max_displacement {1000 300}} message]} {
    write_db $::env(RESULTS_DIR)/5_1_error.odb
    error "pre_grt_top: detailed placement of the bus plan areas failed: $message"
  }
  bus_areas_settle
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_bus_areas.rpt
}

# LAYER ADJUSTMENT
# The platform keeps a quarter of every layer's tracks from the global router. At that, the top's
# overflow sat at the corridor's edges and the channels' mouths and fell only slowly, detours costing
# 250 ps of setup (624 left after 12 iterations); at 0.15, 159 were left after six, at 29% usage
# overall, and none after 30. The buffers of the repair after routing then overflowed again, so 0.10
# leaves the incremental route room as well.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# FIELD AND CORRIDOR EDGES
source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan_core core_west core_south core_east core_north
set field_bottom $core_north
set field_top $core_south
set east_column $core_east
set transport_bottom $core_north
set lane_top $core_south
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    if {[string match u_track_store/* $name]} {
      set field_bottom [expr {min($field_bottom, double([$box yMin]) / $dbu)}]
      set field_top [expr {max($field_top, double([$box yMax]) / $dbu)}]
    } elseif {[string match u_rans/* $name]} {
      set east_column [expr {min($east_column, double([$box xMin]) / $dbu)}]
    } elseif {[string match u_array/* $name]} {
      set lane_top [expr {max($lane_top, double([$box yMax]) / $dbu)}]
    }
  } elseif {[regexp {^u_track_store/(read_word|back_word_q)\[\d+\]\$} $name]} {
    set transport_bottom [expr {min($transport_bottom, double([$box yMin]) / $dbu)}]
  }
}
if {$field_bottom >= $field_top || $transport_bottom >= $core_north} {
  utl::error FLW 996 "pre_grt_top: no track-store SRAMs or transport registers found"
}
lassign $floorplan_corridor corridor_west corridor_east
set station1_bottom [lindex [dict get $floorplan_fences station1] 1]
set station2_top [lindex [dict get $floorplan_fences station2] 3]

# SOUTH MOUTH OF CHANNEL 2
# Channel 2 reaches into the corridor, and its south mouth opens onto the rows between the lanes and the
# field, whose east-west layers run above 90% of capacity. Taking M5 and M7 there as well left the mouth
# short on every layer at once, and every routed run since top-016 kept its last markers in it. M5 stays
# over the channel's part of the corridor from the lane tops to the field, and M7 over the mouth.
set mouth {}
dict for {index channel} $floorplan_channels {
  lassign $channel west south east north
  if {$west < $corridor_west && $east > $corridor_west} {
    set mouth [list $west $east]
  }
}
if {![llength $mouth] || $lane_top <= $core_south} {
  utl::error FLW 999 "pre_grt_top: no channel across the corridor's west edge or no lanes found"
}
lassign $mouth mouth_west mouth_east

# PASS-THROUGH CORRIDOR
# The router puts each edge on the lowest layer with room, so the stations' long wires took M5 in the
# corridor wherever no SRAM stands under it (15,059 um outside macro bodies in top run 016). M5 is taken
# out of the corridor south and north of the field. Only a full adjustment is used, because a fraction
# replaces the layer's own derating in this router and left M5 with more room than before.
set_global_routing_region_adjustment [list $mouth_east $station2_top $corridor_east $field_bottom] \
  -layer M5 -adjustment 1.0
set_global_routing_region_adjustment [list $corridor_west $station2_top $mouth_east $lane_top] \
  -layer M5 -adjustment 1.0
set_global_routing_region_adjustment [list $corridor_west $field_top $corridor_east $station1_bottom] \
  -layer M5 -adjustment 1.0

# STATE BUSES OFF M7
# The state buses took M7 in and beside the channels (13,263 um of the write bus in top run 016). M7 is
# taken out from a row below the lowest transport register up to station 1, west of the east column,
# except over the pass-through pins. The kept span reaches 0.208 um past the outer pins.
set span {}
foreach group $floorplan_pins {
  lassign $group names edge layer start pitch
  if {$names eq "pt_in"} {
    set span [list $start $pitch]
  }
}
set ports [lmap term [$block getBTerms] {string map {\\ {}} [$term getName]}]
set bits [llength [lsearch -all -regexp $ports {^pt_in\[\d+\]$}]]
if {![llength $span] || !$bits} {
  utl::error FLW 997 "pre_grt_top: no pt_in pins in the floorplan or the block"
}
lassign $span start pitch
set span_west [expr {$start - 0.208}]
set span_east [expr {$start + ($bits - 1) * $pitch + 0.208}]
set m7_bottom [expr {$transport_bottom - 0.27}]
set m7_east [expr {$east_column - $floorplan_halo}]
set_global_routing_region_adjustment [list $core_west $m7_bottom $mouth_west $station1_bottom] \
  -layer M7 -adjustment 1.0
set_global_routing_region_adjustment [list $mouth_west $field_bottom $span_west $station1_bottom] \
  -layer M7 -adjustment 1.0
set_global_routing_region_adjustment [list $span_east $m7_bottom $m7_east $station1_bottom] \
  -layer M7 -adjustment 1.0
utl::info FLW 995 [format "pre_grt_top: no M5 in the corridor below %.3f or above %.3f um,\
  no M7 from y %.3f to %.3f outside x %.3f to %.3f" \
  $field_bottom $field_top $m7_bottom $station1_bottom $span_west $span_east]
utl::info FLW 998 [format "pre_grt_top: M5 kept over x %.3f to %.3f and M7 over x %.3f to %.3f from y %.3f\
  and %.3f up to the field" $corridor_west $mouth_east $mouth_west $span_west $lane_top $m7_bottom]

# CLOCK NON-DEFAULT RULES
# With overflow left, the router takes one clock net's double-spacing rule off at a time and starts its
# iterations again (GRT-0273). After the repair that follows global routing, the incremental route
# went round that loop for over 20 minutes on one thread. The clock nets are routed at the default
# rule from the start.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 990 "pre_grt_top: non-default rule taken off $ndr_nets clock nets"

# PIN PLAN
# floorplan_top.py gives each group of ports an edge, a layer, a first track and a pitch. The ports of a group
# are taken in the listed order, and the bits of a bus from bit 0 upwards.
source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set pin_depth 0.5
set pin_widths {M4 0.024 M5 0.024 M7 0.032}

foreach group $floorplan_pins {
  lassign $group names edge layer start pitch
  set ports {}
  foreach name $names {
    set bits {}
    foreach term [$block getBTerms] {
      set port [$term getName]
      set plain [string map {\\ {}} $port]
      if {$plain eq $name} {
        lappend bits [list 0 $port]
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $plain -> base bit] && $base eq $name} {
        lappend bits [list $bit $port]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 921 "pins_top: no port $name"
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend ports [lindex $entry 1]
    }
  }

  set width [dict get $pin_widths $layer]
  set position $start
  foreach port $ports {
    switch $edge {
      north { set location [list $position [lindex $floorplan_die 3]]; set size [list $width $pin_depth] }
      south { set location [list $position [lindex $floorplan_die 1]]; set size [list $width $pin_depth] }
      west  { set location [list [lindex $floorplan_die 0] $position]; set size [list $pin_depth $width] }
      east  { set location [list [lindex $floorplan_die 2] $position]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set unplaced [lmap term [$block getBTerms] {expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}}]
if {[llength $unplaced]} {
  utl::error FLW 922 "pins_top: ports without a planned pin: $unplaced"
}

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(PLACEMENT_DUMP) w]

proc box_line {kind name box} {
  global scale
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name \
    [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
    [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]]
}

puts $out [box_line die [$block getName] [$block getDieArea]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out [box_line macro [$master getName] [$inst getBBox]]
  } elseif {[$master isCore]} {
    puts $out [box_line cell [$inst getName] [$inst getBBox]]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin [$bterm getName] $box]
    }
  }
}
close $out

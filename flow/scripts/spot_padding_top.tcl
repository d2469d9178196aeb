# PADDING
proc spot_padding {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::env(SPOT_PAD_WINDOW) west south east north
  lassign [lmap value $::env(SPOT_PAD_WINDOW) {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set sites $::env(SPOT_PAD_SITES)
  set padded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst getPlacementStatus] in {LOCKED FIRM FIXED COVER}} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
    dpl::set_padding_inst $inst $sites $sites
    incr padded
  }
  utl::info FLW 976 "spot_padding_top: $padded cells in x $west to $east, y $south to $north um padded by\
    $sites [expr {$sites == 1 ? "site" : "sites"}] a side"
}

# Padding lives only in the session, and the cells that a repair adds have none, so every stage that
# legalizes sources this file or calls the proc again right before it does.
spot_padding

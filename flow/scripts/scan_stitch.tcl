# STITCH THE CHAIN BY LOCATION
# One chain runs from scan_in on the west edge to scan_out on the east edge, in columns that alternate
# upwards and downwards. SDFH has only QN, so every link inverts the shifted data.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 911 "scan_stitch: no scan flops to stitch"
}

# Columns of about sqrt(n) flops, taken west to east
set column_size [expr {int(ceil(sqrt([llength $flops])))}]
set by_x [lsort -integer -index 1 $flops]
set order {}
set upward 1
for {set first 0} {$first < [llength $by_x]} {incr first $column_size} {
  set column [lrange $by_x $first [expr {$first + $column_size - 1}]]
  set column [lsort -integer -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $column]
  foreach entry $column {
    lappend order [lindex $entry 0]
  }
  set upward [expr {!$upward}]
}

# Links
set previous [[$block findBTerm scan_in] getNet]
foreach flop $order {
  [$flop findITerm SI] connect $previous
  set previous [[$flop findITerm QN] getNet]
}

# The RTL ties scan_out low. Move the port onto the last flop and remove the tie with its buffers.
set scan_out [$block findBTerm scan_out]
set tied [$scan_out getNet]
$scan_out disconnect
$scan_out connect $previous
while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
  set driver [[lindex [$tied getITerms] 0] getInst]
  set upstream NULL
  foreach term [$driver getITerms] {
    if {[$term isInputSignal]} {
      set upstream [$term getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $tied
  set tied $upstream
}
utl::info FLW 912 "scan_stitch: [llength $order] flops in one chain from scan_in to scan_out"

# SRAM CLOCK PINS OFF THE MACRO TREE
# The tree builder puts SRAMs on a macro tree of their own, which clocked them well ahead of the flops.
# Their clock pins are taken off clk here and hung on the register tree's leaves after it is built.
set block [ord::get_db_block]
set parked 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
    incr parked
  }
}
utl::info FLW 951 "pre_cts_top: $parked SRAM clock pins taken off the tree"

# SWAP FLOPS FOR SCAN FLOPS
# swapMaster refuses masters with other pins, so each flop is rebuilt under its own name. SDFH keeps D and QN
# of DFFHQN with the same polarity, so the functional netlist is unchanged.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$plain > 0} {
  utl::error FLW 901 "scan_swap: $plain flops without a scan twin are left"
}
utl::info FLW 902 "scan_swap: $swapped flops swapped for SDFH"

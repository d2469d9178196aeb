# INPUTS
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {FLAT_TOP FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_MEMORY_LIBERTY FLAT_NETLISTS FLAT_SDC FLAT_OUT FLAT_THREADS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set out $::env(FLAT_OUT)
sta::set_thread_count $::env(FLAT_THREADS)

# LIBRARIES
foreach library [concat $::env(FLAT_LIBERTY) $::env(FLAT_MEMORY_LIBERTY)] {
  if {[catch {read_liberty $library} message]} {
    fail "read_liberty $library: $message"
  }
}

# NETLISTS
# The block is linked from its own netlist, so its Liberty view must not be read here.
foreach netlist $::env(FLAT_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    fail "read_verilog $netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes $::env(FLAT_TOP)} message] || [sta::top_instance] eq "NULL"} {
  fail "link_design $::env(FLAT_TOP): $message"
}

set blocks {}
if {[info exists ::env(FLAT_BLOCK)] && $::env(FLAT_BLOCK) ne ""} {
  set blocks [get_cells -hierarchical -filter "ref_name == $::env(FLAT_BLOCK)"]
}
set block_count [llength $blocks]
set expected_blocks 0
if {[info exists ::env(FLAT_BLOCK_COUNT)]} {
  set expected_blocks $::env(FLAT_BLOCK_COUNT)
}
if {$block_count != $expected_blocks} {
  fail "found $block_count instances of $::env(FLAT_BLOCK), expected $expected_blocks"
}
foreach block $blocks {
  if {[$block is_leaf]} {
    fail "[get_full_name $block] is a leaf cell; the block's Liberty view was linked in place of its netlist"
  }
}

# PARASITICS
set spef_reads 0
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
  if {[catch {read_spef $::env(FLAT_SPEF)} message]} {
    fail "read_spef $::env(FLAT_SPEF): $message"
  }
  incr spef_reads
}
foreach block $blocks {
  set path [get_full_name $block]
  if {[catch {read_spef -path $path $::env(FLAT_BLOCK_SPEF)} message]} {
    fail "read_spef -path $path $::env(FLAT_BLOCK_SPEF): $message"
  }
  incr spef_reads
}

# CONSTRAINTS
# The SDC measures its port budgets from the mean clock arrival, which it takes only once the tree is built.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "read_sdc $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]

# SCAN ENABLE
# In shift the SDC holds scan_en at the scan flops' SE pins, since a value held on a clock gate's SE pin turns off
# its CLK to GCLK arc in OpenSTA. A gate whose arc is off would leave its registers without a clock, so that is
# a failure here.
set held_enables 0
if {$::env(FLAT_MODE) eq "shift"} {
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] \
                 -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      incr held_enables
    }
  }
  if {$held_enables == 0} {
    fail "shift mode holds no scan flop's SE pin at 1"
  }
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/SE]] eq "1"} {
      fail "shift mode holds [get_full_name $gate]/SE at 1, which turns off the gate's clock"
    }
  }
}

# ON-CHIP VARIATION
# The SDC sets the same derates on library cells. They are set again here, on the memory instances too, so that
# this analysis keeps them whatever the SDC becomes. The memories have only a typical view, hence twice the derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set memories [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

# ANNOTATION
# A driver whose net reaches no load, such as a clock tree's dummy load, has no parasitics and is counted apart.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated 0
set unloaded 0
set partial 0
set section ""
set channel [open $out/annotation.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
  } elseif {$section eq "partial"} {
    # The partial list gives each driver with one space and its unannotated loads below it with two.
    if {[regexp {^ \S} $line]} {
      incr partial
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    # A name that does not resolve counts as a loaded driver.
    set pin [sta::find_pin $name]
    set loads [expr {$pin eq "NULL"}]
    if {$pin ne "NULL"} {
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
          incr loads
        }
      }
      $connected finish
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      incr unannotated
    }
  }
}
close $channel

# CHECKS
# The resets are asynchronous inputs without an input delay, bounded by set_max_delay alone. check_setup calls
# the first stage's D pin unconstrained, so an endpoint that still has a constrained path is counted as bounded.
check_setup -verbose > $out/check_setup.rpt
set unconstrained 0
set bounded 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]]} {
      incr bounded
    } else {
      incr unconstrained
    }
  }
}
set unclocked 0
foreach finding [sta::check_timing_cmd 0 0 0 1 0 0 0] {
  incr unclocked [llength [lrange $finding 1 end]]
}

# SLACK
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

# REPORTS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > $out/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end > $out/hold_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 2 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pin} -digits 2 > $out/hold_paths.rpt
report_tns -max > $out/tns.rpt
report_tns -min >> $out/tns.rpt

# PATHS ACROSS THE LEVELS
set crossing_setup none
set crossing_hold none
if {$block_count} {
  set block_pins [get_pins -of_objects $blocks]
  report_checks -path_delay max -through $block_pins -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 2 > $out/crossing_setup_paths.rpt
  report_checks -path_delay min -through $block_pins -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 2 > $out/crossing_hold_paths.rpt
  set worst [lindex [find_timing_paths -path_delay max -through $block_pins -sort_by_slack] 0]
  if {$worst ne ""} {
    set crossing_setup [format %.2f [sta::time_sta_ui [$worst slack]]]
  }
  set worst [lindex [find_timing_paths -path_delay min -through $block_pins -sort_by_slack] 0]
  if {$worst ne ""} {
    set crossing_hold [format %.2f [sta::time_sta_ui [$worst slack]]]
  }
}

puts [format "FLAT_RESULT mode=%s corner=%s blocks=%d spef_reads=%d setup_wns=%.2f setup_tns=%.2f setup_violations=%d hold_wns=%.2f hold_tns=%.2f hold_violations=%d unannotated=%d partial=%d unloaded=%d unconstrained=%d bounded=%d unclocked=%d crossing_setup=%s crossing_hold=%s held_enables=%d" \
  $::env(FLAT_MODE) $::env(FLAT_CORNER) $block_count $spef_reads $setup_wns $setup_tns $setup_violations \
  $hold_wns $hold_tns $hold_violations $unannotated $partial $unloaded $unconstrained $bounded $unclocked \
  $crossing_setup $crossing_hold $held_enables]

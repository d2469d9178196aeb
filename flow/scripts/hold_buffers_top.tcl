# HOLD BUFFERS BY CLASS
# Reads a database (HOLD_ODB) and counts the repair's hold buffers (instances named holdN) by the pin
# their chain ends on and by what drives the chain. Run with: HOLD_ODB=... openroad -exit -no_init
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
  regexp {(^|/)hold[0-9]+$} [$inst getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  regsub {\[.*} $pin {} pin
  if {[string match fakeram* $master]} {
    return "SRAM $pin"
  }
  if {$master eq "trc_mac_lane"} {
    return "lane $pin"
  }
  if {[[$inst getMaster] isSequential]} {
    return "register $pin"
  }
  return "logic"
}

# END OF EACH BUFFER'S CHAIN
set ends {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set current $inst
  set class ""
  for {set depth 0} {$depth < 100 && $class eq ""} {incr depth} {
    set net [output_net $current]
    if {$net eq "NULL"} {
      set class "unconnected"
      break
    }
    if {[llength [$net getBTerms]]} {
      set class "output port"
      break
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        set next [$iterm getInst]
      } else {
        set class [pin_class $iterm]
      }
    }
    if {$class eq ""} {
      if {$next eq ""} {
        set class "unconnected"
      }
      set current $next
    }
  }
  dict incr ends $class
}

# Hold buffers reached from a chain's first buffer through hold buffers only.
proc chain_size {inst} {
  set count 0
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach current $front {
      incr count
      set net [output_net $current]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
          lappend next [$iterm getInst]
        }
      }
    }
    set front $next
  }
  return $count
}

# START OF EACH CHAIN
set starts {}
set start_buffers {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  if {$input eq "" || $input eq "NULL"} continue
  set driver [$input getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$input getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      regsub {\[.*} $port {} port
      set class "input port $port"
    } else {
      set class "undriven"
    }
    dict incr starts $class
    dict incr start_buffers $class [chain_size $inst]
    continue
  }
  if {[is_hold [$driver getInst]]} continue
  set class [pin_class $driver]
  if {$class eq "logic" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set class "buffer"
  }
  dict incr starts $class
  dict incr start_buffers $class [chain_size $inst]
}

puts "hold buffers: $total"
puts "chains end on:"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $ends] {
  puts [format "  %-24s %6d buffers" $class $count]
}
puts "chains start at:"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
  puts [format "  %-24s %6d chains %6d buffers" $class $count [dict get $start_buffers $class]]
}

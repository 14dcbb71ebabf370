# the trunk clock's cells and nets, shared by the layout stages

proc clock_cell {master} {
  set name [$master getName]
  return [expr {[lsearch -exact $::cts_buffers $name] >= 0 || [regexp {^sg13g2_(buf|inv)_} $name]
    || [string match $::clock_gate_pattern $name]}]
}

proc tree_cell {master} {
  return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

# nets of the trunk clock, from its port through buffers, inverters and gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $::trunk_clock] getNet]]
  set nets {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [clock_cell [$inst getMaster]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# trunk: the nets up to the inputs of the last buffer level, which take in the clock
# pins of hardened blocks, whose own trees go on inside
proc trunk_nets {} {
  set nets {}
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([tree_cell $master]
          || ([$master isBlock] && [$master getName] ne $::sram_master))} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

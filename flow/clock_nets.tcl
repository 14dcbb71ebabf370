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

# router keep-outs beyond the banks' edges where a supply pin or an obstruction ends on a
# trunk layer. the router keeps a trunk wire at the rule's spacing from such an end, but
# not the via at the wire's end, which it then tapers to the default width
proc bank_keepouts {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $::sram_master} {
      continue
    }
    set outline [$inst getBBox]
    set transform [$inst getTransform]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          lappend shapes {*}[$mpin getGeometry]
        }
      }
    }
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $::trunk_layers} {
        continue
      }
      set space [dbu [dict get $::trunk_spacing [$layer getName]]]
      set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $transform apply $rect
      set x1 [expr {[$rect xMin] - $space}]
      set x2 [expr {[$rect xMax] + $space}]
      set y1 [expr {[$rect yMin] - $space}]
      set y2 [expr {[$rect yMax] + $space}]
      set bands {}
      if {[$rect yMax] == [$outline yMax]} {
        lappend bands [list $x1 [$rect yMax] $x2 $y2]
      }
      if {[$rect yMin] == [$outline yMin]} {
        lappend bands [list $x1 $y1 $x2 [$rect yMin]]
      }
      if {[$rect xMax] == [$outline xMax]} {
        lappend bands [list [$rect xMax] $y1 $x2 $y2]
      }
      if {[$rect xMin] == [$outline xMin]} {
        lappend bands [list $x1 $y1 [$rect xMin] $y2]
      }
      foreach band $bands {
        lassign $band b1 c1 b2 c2
        lappend keepouts [list $layer [expr {max($b1, [$die xMin])}] [expr {max($c1, [$die yMin])}] \
          [expr {min($b2, [$die xMax])}] [expr {min($c2, [$die yMax])}]]
      }
    }
  }
  return $keepouts
}

proc same_box {box layer x1 y1 x2 y2} {
  return [expr {[$box getTechLayer] eq $layer && [$box xMin] == $x1 && [$box yMin] == $y1
    && [$box xMax] == $x2 && [$box yMax] == $y2}]
}

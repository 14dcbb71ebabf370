set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set failures 0

proc miss {message} {
  global failures
  puts "MISS $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# targets of the plan
set utilization_target 62.0
set utilization_placed_floor 50.0
set utilization_routed_band 1.5
set macro_keepout_um 2.0
set edge_tolerance_um 1.0
set top_signal_layer Metal5
set channel_max_um 40.0

# areas
set die [$block getDieArea]
set core [$block getCoreArea]
set die_xmin [$die xMin]
set die_ymin [$die yMin]
set die_xmax [$die xMax]
set die_ymax [$die yMax]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macros {}
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match "*decap*" [$master getName]] || [string match "*fill*" [$master getName]]} {
    continue
  }
  if {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
    continue
  }
  lappend std_cells $inst
  set cell_area [expr {$cell_area + $area}]
}
if {$core_area <= 0.0} {
  miss "core area is zero"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $core_area}]

# utilization
if {$level eq "sector_engine"} {
  if {$stage eq "routed"} {
    if {abs($utilization - $utilization_target) > $utilization_routed_band} {
      miss [format "utilization %.1f%% is not within %.1f of %.1f%%" $utilization $utilization_routed_band $utilization_target]
    } else {
      pass [format "utilization %.1f%%" $utilization]
    }
  } else {
    if {$utilization > $utilization_target || $utilization < $utilization_placed_floor} {
      miss [format "placed utilization %.1f%% outside %.1f to %.1f%%" $utilization $utilization_placed_floor $utilization_target]
    } else {
      pass [format "placed utilization %.1f%%" $utilization]
    }
  }
} else {
  pass [format "top utilization %.1f%% (no target at the top)" $utilization]
}

# keep-outs around macros
set keepout [expr {round($macro_keepout_um * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set xmin [expr {[$box xMin] - $keepout}]
  set ymin [expr {[$box yMin] - $keepout}]
  set xmax [expr {[$box xMax] + $keepout}]
  set ymax [expr {[$box yMax] + $keepout}]
  foreach inst $std_cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMax] > $xmin && [$cell_box xMin] < $xmax && [$cell_box yMax] > $ymin && [$cell_box yMin] < $ymax} {
      incr intruders
      if {$intruders <= 5} {
        miss "[$inst getName] lies inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no standard cell within $macro_keepout_um um of a macro"
} elseif {$intruders > 5} {
  miss "[expr {$intruders - 5}] more cells inside macro keep-outs"
}

# macro orientation
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set srams {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq $sram_master} {
    lappend srams $macro
  }
}
if {$level eq "sector_engine"} {
  if {[llength $srams] != 6} {
    miss "[llength $srams] SRAMs, expected 6"
  }
  # bank index by layer: 0 inner, 1 middle, 2 outer
  set layer_names {inner middle outer}
  set row_of {}
  foreach sram $srams {
    set name [$sram getName]
    if {![regexp {g_bank\\?\[([0-2])\\?\]} $name -> bank]} {
      miss "SRAM $name names no layer bank"
      continue
    }
    set layer [lindex $layer_names $bank]
    set wanted [expr {$layer eq "middle" ? "MX" : "R0"}]
    set orient [$sram getOrient]
    if {$orient ne $wanted} {
      miss "SRAM $name ($layer) is $orient, expected $wanted"
    } else {
      pass "SRAM $name ($layer) $orient"
    }
    dict lappend row_of $layer [[$sram getBBox] yMin]
  }

  # rows from north to south: inner, middle, outer
  if {[dict exists $row_of inner] && [dict exists $row_of middle] && [dict exists $row_of outer]} {
    set inner_y [tcl::mathfunc::min {*}[dict get $row_of inner]]
    set middle_y [tcl::mathfunc::max {*}[dict get $row_of middle]]
    set middle_low [tcl::mathfunc::min {*}[dict get $row_of middle]]
    set outer_y [tcl::mathfunc::max {*}[dict get $row_of outer]]
    if {!($inner_y > $middle_y && $middle_low > $outer_y)} {
      miss "SRAM rows are not inner, middle, outer from north to south"
    } else {
      pass "SRAM rows inner, middle, outer from north to south"
    }
  } else {
    miss "SRAM rows incomplete"
  }
} else {
  if {[llength $srams] != 4} {
    miss "[llength $srams] SRAMs at the top, expected 4"
  }
  foreach sram $srams {
    if {[$sram getOrient] ni {R0 MX}} {
      miss "SRAM [$sram getName] is [$sram getOrient], expected R0 or MX"
    }
  }
  set engines 0
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "sector_engine"} {
      incr engines
      if {[$macro getOrient] ne "R0"} {
        miss "partition [$macro getName] is [$macro getOrient], expected R0"
      }
    }
  }
  if {$engines != 4} {
    miss "$engines partitions at the top, expected 4"
  } else {
    pass "4 partitions"
  }

  # plain channels between neighbouring partitions
  set spans {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "sector_engine"} {
      set box [$macro getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set channel [expr {double([lindex $spans $index 0] - [lindex $spans [expr {$index - 1}] 1]) / $dbu}]
    if {$channel > $channel_max_um} {
      miss [format "channel %d between partitions is %.2f um, over %.1f um" $index $channel $channel_max_um]
    } else {
      pass [format "channel %d between partitions %.2f um" $index $channel]
    }
  }
}

# pin sides
proc pin_side {bterm} {
  global die_xmin die_ymin die_xmax die_ymax dbu edge_tolerance_um
  set tolerance [expr {$edge_tolerance_um * $dbu}]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMin] - $die_ymin <= $tolerance} {
    return south
  }
  if {$die_ymax - [$box yMax] <= $tolerance} {
    return north
  }
  if {[$box xMin] - $die_xmin <= $tolerance} {
    return west
  }
  if {$die_xmax - [$box xMax] <= $tolerance} {
    return east
  }
  return inside
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc wanted_side {level name} {
  if {$level eq "sector_engine"} {
    if {[string match "scan_*" $name] || $name eq "test_mode"} {
      return north
    }
    return south
  }
  if {[regexp {^(hit[0-3]_|trig_|roi_)} $name]} {
    return south
  }
  if {[regexp {^(s_axi_|rst_)} $name]} {
    return west
  }
  if {$name in {clk_core cfg_clk}} {
    return north
  }
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
    if {$bit < 16} {
      return north
    }
    return west
  }
  if {$name in {scan_en test_mode}} {
    return west
  }
  return unknown
}

set wrong_sides 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set wanted [wanted_side $level $name]
  if {$side ne $wanted} {
    incr wrong_sides
    if {$wrong_sides <= 10} {
      miss "pin $name on $side, expected $wanted"
    }
  }
}
if {$wrong_sides == 0} {
  pass "every signal pin on its edge"
} elseif {$wrong_sides > 10} {
  miss "[expr {$wrong_sides - 10}] more pins on the wrong edge"
}

# south-edge order at the top
if {$level eq "roif"} {
  set expected {}
  foreach stream {0 1 2 3} {
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend expected "hit${stream}_data\[$bit\]"
    }
    lappend expected hit${stream}_valid hit${stream}_last hit${stream}_ready
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend expected "trig_number\[$bit\]"
  }
  lappend expected trig_valid trig_ready
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend expected "roi_data\[$bit\]"
  }
  lappend expected roi_valid roi_last roi_ready
  set placed {}
  foreach name $expected {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      miss "port $name missing"
      continue
    }
    lappend placed [list [pin_x $bterm] $name]
  }
  set order {}
  foreach pair [lsort -integer -index 0 $placed] {
    lappend order [lindex $pair 1]
  }
  if {$order ne $expected} {
    for {set index 0} {$index < [llength $order]} {incr index} {
      if {[lindex $order $index] ne [lindex $expected $index]} {
        miss "south edge order breaks at position $index: [lindex $order $index] where [lindex $expected $index] belongs"
        break
      }
    }
  } else {
    pass "south edge order hit0 to hit3, trigger, ROI, each bit 0 first"
  }
}

# scan chains
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the next scan input or scan output on a net, through the buffers and inverter pairs that
# repair put on a hop
proc next_scan_pin {net} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set next_frontier {}
    foreach entry $frontier {
      lassign $entry hop inverted
      if {!$inverted} {
        foreach iterm [$hop getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock] && [string match "scan_in*" [[$iterm getMTerm] getName]]} {
            return [list BLOCK $hop]
          }
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list $inst $hop]
          }
        }
        foreach bterm [$hop getBTerms] {
          if {[string match "scan_out*" [$bterm getName]]} {
            return [list NULL $hop]
          }
        }
      }
      foreach iterm [$hop getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
          set out [$inst findITerm X]
          set flip 0
        } elseif {[string match "sg13g2_inv*" $master_name]} {
          set out [$inst findITerm Y]
          set flip 1
        } else {
          continue
        }
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend next_frontier [list [$out getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
    set frontier $next_frontier
  }
  return [list NULL $net]
}

# the port that clocks a pin, back through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_inv*" $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_*lgcp*" $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "cell $master_name"
    }
  }
  return deep
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend chain_ports $bit
  }
}
set chained {}
foreach bit [lsort -integer $chain_ports] {
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set out_term [$block findBTerm "scan_out\[$bit\]"]
  if {$out_term eq "NULL"} {
    miss "scan_out\[$bit\] missing"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set last_flop ""
  set through_block 0
  set chain_clocks {}
  while {$net ne "NULL"} {
    lassign [next_scan_pin $net] next_flop net_end
    if {$next_flop eq "BLOCK"} {
      set through_block 1
      set net $net_end
      break
    }
    if {$next_flop eq "NULL"} {
      set net $net_end
      break
    }
    incr length
    if {[dict exists $chained [$next_flop getName]]} {
      miss "flop [$next_flop getName] is in two chains"
      break
    }
    dict set chained [$next_flop getName] $bit
    dict set chain_clocks [clock_root [$next_flop findITerm CLK]] 1
    set last_flop [$next_flop getName]
    set net [[$next_flop findITerm Q] getNet]
  }
  set out_net [$out_term getNet]
  if {$through_block} {
    set engine "u_engine[expr {$bit / 4}]"
    set wanted_in "scan_in\[[expr {$bit % 4}]\]"
    set wanted_out "scan_out\[[expr {$bit % 4}]\]"
    set joined 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq $engine && [[$iterm getMTerm] getName] eq $wanted_in} {
        set joined 1
      }
    }
    set returned 0
    if {$out_net ne "NULL"} {
      set probe $out_net
      set inverted 0
      for {set depth 0} {$depth < 64 && $probe ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$probe getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        if {[[$driver getInst] getName] eq $engine && [[$driver getMTerm] getName] eq $wanted_out} {
          set returned [expr {!$inverted}]
          break
        }
        set master_name [[[$driver getInst] getMaster] getName]
        if {[string match "sg13g2_inv*" $master_name]} {
          set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master_name]} {
          break
        }
        set probe [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {!$joined || !$returned} {
      miss "scan chain $bit does not run through $engine $wanted_in to $wanted_out"
    } else {
      pass "scan chain $bit runs through $engine"
    }
    continue
  }
  if {$length == 0} {
    miss "scan chain $bit has no flop"
    continue
  }
  if {$net eq "NULL" || $out_net eq "NULL" || [$net getName] ne [$out_net getName]} {
    miss "scan chain $bit does not end on scan_out\[$bit\] after $length flops"
    continue
  }
  if {[dict size $chain_clocks] != 1} {
    miss "scan chain $bit mixes clocks: [dict keys $chain_clocks]"
    continue
  }
  if {[string match "*stage1*" $last_flop]} {
    miss "scan chain $bit ends on synchronizer stage $last_flop"
    continue
  }
  pass "scan chain $bit: $length flops on [dict keys $chain_clocks]"
}
set unchained 0
foreach inst $std_cells {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  if {[$master findMTerm SCD] eq "NULL" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    miss "flop [$inst getName] is not a scan flop"
  }
}
if {$unchained > 0} {
  miss "$unchained scan flops in no chain"
} else {
  pass "every scan flop in a chain"
}

# routing layers
if {$stage eq "routed"} {
  set channel [open $def_file]
  set in_nets 0
  set high_wires 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {[regexp {^END NETS} $line]} {
      set in_nets 0
      continue
    }
    if {$in_nets && [regexp {(ROUTED|NEW) (TopMetal[12])} $line -> kind layer]} {
      incr high_wires
    }
  }
  close $channel
  if {$high_wires > 0} {
    miss "$high_wires signal wire segments above $top_signal_layer"
  } else {
    pass "signal wires on Metal1 to $top_signal_layer"
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"

# functional ECO on the top's routed database: the patch's cells and registers go into free
# sites with every start cell held, the new registers are clocked through gate copies on
# existing leaves and stitched into the top's scan chains, and only the changed nets are routed again
source [file join [pwd] flow common.tcl]
source [file join $flow_root clock_nets.tcl]
set ::clock_tree_built 1

source [file join [file dirname [info script]] settings.tcl]
set longlife_dir [file join [pwd] build longlife]
set rpt $flow_dir/reports/eco
set block ""

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc iterm_of {name pin} {
  set iterm [[inst_of $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  return $iterm
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $name
  }
  return $net
}

proc new_inst {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "eco: $name exists already"
  }
  lappend ::new_insts $name
  return $inst
}

# calls of the generated patch
proc eco_register {name master clock} {
  new_inst $name $master
  lappend ::new_registers [list $name $clock]
}

proc eco_cell {name master} {
  new_inst $name $master
}

proc eco_output {name pin net} {
  [iterm_of $name $pin] connect [net_of $net]
}

proc eco_connect {name pin net} {
  set iterm [iterm_of $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: $name/$pin is connected already"
  }
  $iterm connect [net_of $net]
}

proc eco_rewire {name pin net} {
  set iterm [iterm_of $name $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $net]
  lappend ::orphans [$old getName]
  incr ::rewired
}

proc eco_alias {net args} {
  dict set ::aliases $net $args
}

# pins and cells of a net, to find the nets whose wires must go
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signatures {} {
  set result [dict create]
  foreach net [$::block getNets] {
    dict set result [$net getName] [net_signature $net]
  }
  return $result
}

proc sequential {master} {
  return [regexp {^sg13g2_(s?df|dl|lgcp|slgcp)} [$master getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# gates left without loads by the rewiring, and the gates behind them
proc sweep {names} {
  set removed {}
  set queue $names
  while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$::block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net isSpecial]} {
      continue
    }
    set drivers {}
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
        break
      }
      lappend drivers [$iterm getInst]
    }
    if {$loaded} {
      continue
    }
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[sequential $master] || [$master isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
          lappend queue [$input getName]
        }
      }
      lappend removed [list [$inst getName] [$master getName]]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# first places: each new cell at the mean of what it connects to, the start cells fixed.
# of a net with more than a few pins only the driver counts, since its loads are spread
# and a reused net is joined at its nearest copy later
proc spread {names} {
  set place [dict create]
  set links [dict create]
  foreach name $names {
    set inst [inst_of $name]
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 12} {
        continue
      }
      foreach other $others {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[lsearch -exact $::new_insts $other_name] >= 0} {
          lappend moving $other_name
        } elseif {[$other_inst isPlaced]} {
          lappend fixed [center $other_inst]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend fixed [list [$box xCenter] [$box yCenter]]
      }
    }
    dict set links $name [list $fixed $moving]
    dict set place $name $::core_center
  }
  foreach entry $::new_registers {
    dict set place [lindex $entry 0] [register_hint [lindex $entry 0]]
  }
  set registers [lmap entry $::new_registers {lindex $entry 0}]
  for {set round 0} {$round < 200} {incr round} {
    foreach name $names {
      if {$name in $registers} {
        continue
      }
      lassign [dict get $links $name] fixed moving
      set points $fixed
      foreach other $moving {
        lappend points [dict get $place $other]
      }
      if {[llength $points] == 0} {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      dict set place $name [list [expr {round($sx / [llength $points])}] [expr {round($sy / [llength $points])}]]
    }
  }
  return $place
}

# a new register stands among the registers of its unit, and a register of the westward count
# pipeline beside the register of the same strip in the pipeline beside it, both moved to the
# nearest bin of the free area map that holds the unit's new cells
proc hint_pattern {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return "$unit.*"
  } elseif {[regexp {^west_discarded\\\[(\d+)\\\]} $name -> bit]} {
    return "west_idle\\\\\\\[$bit\\\\\\\]*"
  }
  error "eco: no place rule for $name"
}

proc register_hint {name} {
  set pattern [hint_pattern $name]
  if {![dict exists $::hint_cache $pattern]} {
    set sx 0
    set sy 0
    set count 0
    foreach inst [$::block getInsts] {
      if {[string match $pattern [$inst getName]] && [lsearch -exact $::new_insts [$inst getName]] < 0 && [$inst isPlaced]} {
        lassign [center $inst] x y
        incr sx $x
        incr sy $y
        incr count
      }
    }
    if {$count == 0} {
      error "eco: nothing placed matches $pattern for $name"
    }
    dict set ::hint_cache $pattern [free_spot [list [expr {$sx / $count}] [expr {$sy / $count}]] [dict get $::unit_need $pattern]]
  }
  return [dict get $::hint_cache $pattern]
}

proc free_spot {point need} {
  set bin [dbu $::eco_bin]
  set cx [expr {[lindex $point 0] / $bin}]
  set cy [expr {[lindex $point 1] / $bin}]
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set x [expr {$cx - $ring}]} {$x <= $cx + $ring} {incr x} {
      for {set y [expr {$cy - $ring}]} {$y <= $cy + $ring} {incr y} {
        if {max(abs($x - $cx), abs($y - $cy)) != $ring || ![dict exists $::free_area [list $x $y]]} {
          continue
        }
        if {[dict get $::free_area [list $x $y]] >= $need} {
          dict set ::free_area [list $x $y] [expr {[dict get $::free_area [list $x $y]] - $need}]
          return [list [expr {$x * $bin + $bin / 2}] [expr {$y * $bin + $bin / 2}]]
        }
      }
    }
  }
  error "eco: no free area of $need um2 near [um [lindex $point 0]] [um [lindex $point 1]]"
}
set hint_cache [dict create]

proc nearest_net {candidates point limit} {
  set best ""
  set best_distance 0
  foreach name $candidates {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $loads >= $limit} {
      continue
    }
    set gap [distance [center $driver] $point]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return [list $best $best_distance]
}

# leaf nets of a clock: nets of its tree that clock registers, with their loads
proc clock_leaves {port} {
  set queue [list [[$::block findBTerm $port] getNet]]
  set leaves {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[tree_cell [$inst getMaster]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[sequential [$inst getMaster]] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves [$net getName]
    }
  }
  return $leaves
}

# a wire as its list of opcodes, and a wire written back from such a list
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getWireType]] }
      3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getWireType]] }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]] }
      5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]] }
      6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 { lappend ops [list rect {*}[$decoder getRect]] }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lappend ops [list rule [$decoder getRule]] }
      12 { break }
      default { error "eco: wire opcode $op" }
    }
  }
  return $ops
}

proc write_wire {net ops} {
  set old [$net getWire]
  if {$old ne "NULL"} {
    odb::dbWire_destroy $old
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    switch [lindex $op 0] {
      path - junction - short - vwire {
        # a rule applies to the path that it follows
        lassign $op kind first type
        set rule ""
        set next [lindex $ops [expr {$index + 1}]]
        if {[lindex $next 0] eq "rule"} {
          set rule [lindex $next 1]
          incr index
        }
        set command [dict get {path newPath junction newPath short newPathShort vwire newPathVirtualWire} $kind]
        if {$kind ne "path"} {
          set first $::wire_id($first)
        }
        if {$rule eq ""} {
          $encoder $command $first $type
        } else {
          $encoder $command $first $type $rule
        }
      }
      point {
        set ::wire_id([lindex $op 1]) [$encoder addPoint {*}[lrange $op 2 3]]
      }
      point_ext {
        set ::wire_id([lindex $op 1]) [$encoder addPoint {*}[lrange $op 2 4]]
      }
      via {
        set ::wire_id([lindex $op 1]) [$encoder addVia [lindex $op 2]]
      }
      tech_via {
        set ::wire_id([lindex $op 1]) [$encoder addTechVia [lindex $op 2]]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 4]
      }
      iterm {
        $encoder addITerm [lindex $op 1]
      }
      bterm {
        $encoder addBTerm [lindex $op 1]
      }
    }
  }
  $encoder end
}

# the router may still move a trunk wire aside. such a wire is written back as it was, the
# nets that then break a rule against it lose their wires and are routed again, until the
# trunk stands as it was and the router's check finds nothing
proc keep_trunk {trunk_wires report} {
  set restored 0
  for {set round 0} {$round < $::eco_trunk_rounds} {incr round} {
    set moved 0
    dict for {name ops} $trunk_wires {
      set net [$::block findNet $name]
      if {[wire_ops [$net getWire]] ne $ops} {
        write_wire $net $ops
        incr moved
      }
    }
    if {$moved == 0} {
      break
    }
    incr restored $moved
    drt::check_drc -output_file $report
    set channel [open $report]
    set offenders [lsort -unique [lmap name [regexp -all -inline {net:(\S+)} [read $channel]] {
      expr {[string match net:* $name] || [dict exists $trunk_wires $name] ? [continue] : $name}}]]
    close $channel
    if {[llength $offenders] == 0} {
      break
    }
    foreach name $offenders {
      set wire [[$::block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: [llength $offenders] nets routed again round the restored trunk: [join $offenders {, }]"
    detailed_route -output_drc $report -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
      -top_routing_layer [lindex [split $::signal_layers -] end] -or_seed $::route_seed -verbose 1
  }
  return $restored
}

proc trunk_wire_list {} {
  set wires [dict create]
  foreach net [trunk_nets] {
    dict set wires [$net getName] [wire_ops [$net getWire]]
  }
  return $wires
}

proc chain_report {path} {
  set chains [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)$} $line -> port name]} {
      dict lappend chains $port $name
    }
  }
  close $channel
  return $chains
}

switch $::env(FLOW_STEP) {
  patch {
    # the start's slow extraction, ahead of the constraints, times the clock leaves that the
    # new registers join
    flow_read_liberty
    read_db $::env(ECO_START)
    source [file join $flow_root extraction.tcl]
    set start_spef [corner_spef [file rootname $::env(ECO_START)] slow]
    check_corner_spef $start_spef slow
    read_spef $start_spef
    flow_read_constraints
    set block [ord::get_db_block]
    source [file join $longlife_dir trunk_rule.tcl]
    set die [$block getCoreArea]

    set core_center [list [$die xCenter] [$die yCenter]]

    # the start: every cell's place, every net's pins, the trunk's wires
    set start [dict create]
    foreach inst [$block getInsts] {
      dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set before [signatures]
    set trunk_wires [trunk_wire_list]

    # fill comes out and goes back by the final stage
    set fill_before [llength [lsearch -all -inline -glob [dict keys $start] FILLER*]]
    remove_fillers
    global_route -start_incremental

    # the patch
    set new_insts {}
    set new_nets {}
    set new_registers {}
    set orphans {}
    set aliases [dict create]
    set rewired 0
    source $::env(ECO_PATCH)
    set removed [sweep [lsort -unique $orphans]]
    puts "eco: [llength $new_insts] cells added ([llength $new_registers] registers), $rewired pins rewired, [llength $removed] cells removed"

    set enable_nets {}
    foreach inst [$block getInsts] {
      set iterm [$inst findITerm SCE]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend enable_nets [[$iterm getNet] getName]
      }
    }
    set enable_nets [lsort -unique $enable_nets]

    # free area of the top's strip in square bins, less the start's cells, for the units'
    # points; the strip ends below the partitions
    set bin [dbu $eco_bin]
    set free_area [dict create]
    set core [$block getCoreArea]
    set strip_top [$core yMax]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [$master getName] ne $sram_master} {
        set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
      }
    }
    for {set x [$core xMin]} {$x + $bin <= [$core xMax]} {incr x $bin} {
      for {set y [$core yMin]} {$y + $bin <= $strip_top} {incr y $bin} {
        dict set free_area [list [expr {$x / $bin}] [expr {$y / $bin}]] [expr {$eco_bin * $eco_bin}]
      }
    }
    foreach inst [$block getInsts] {
      if {![$inst isPlaced] || [lsearch -exact $new_insts [$inst getName]] >= 0} {
        continue
      }
      set box [$inst getBBox]
      for {set x [expr {[$box xMin] / $bin}]} {$x <= ([$box xMax] - 1) / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= ([$box yMax] - 1) / $bin} {incr y} {
          if {![dict exists $free_area [list $x $y]]} {
            continue
          }
          set dx [expr {min([$box xMax], ($x + 1) * $bin) - max([$box xMin], $x * $bin)}]
          set dy [expr {min([$box yMax], ($y + 1) * $bin) - max([$box yMin], $y * $bin)}]
          dict set free_area [list $x $y] [expr {[dict get $free_area [list $x $y]] - [um $dx] * [um $dy]}]
        }
      }
    }
    # new cells of each unit, its registers with the gates they read, counted by register
    set unit_need [dict create]
    foreach entry $new_registers {
      set pattern [hint_pattern [lindex $entry 0]]
      set master [[inst_of [lindex $entry 0]] getMaster]
      if {![dict exists $unit_need $pattern]} {
        dict set unit_need $pattern 0.0
      }
      dict set unit_need $pattern [expr {[dict get $unit_need $pattern] + $eco_unit_room * [um [$master getWidth]] * [um [$master getHeight]]}]
    }

    # places, then legal sites with every start cell held: each new register at its unit's
    # point, moved to the nearest bin with room for the unit's new cells, each gate at the mean
    # of what it connects to
    set registers [lmap entry $new_registers {lindex $entry 0}]
    set place [spread $new_insts]
    foreach name $new_insts {
      set inst [inst_of $name]
      $inst setLocation {*}[dict get $place $name]
      $inst setPlacementStatus PLACED
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[lsearch -exact $new_insts [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }

    # clocks: the new registers go in groups of at most gate_copy_size within the gate copies'
    # span behind a new gate copy, held open, which takes one load of a leaf of their clock.
    # the leaf is picked, among those with room under the fanout limit and within reach, for
    # the arrival that the start's registers around the group have, less the gate's own delay,
    # so that the new registers see the clock as their neighbours do. a new buffer would load
    # the trunk, and the leaves around the units are full
    set trunk_names [lmap net [trunk_nets] {$net getName}]
    proc pin_arrival {iterm} {
      return [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
    set leaves [dict create]
    set leaf_arrival [dict create]
    foreach clock {clk_core cfg_clk} {
      set names {}
      foreach name [clock_leaves $clock] {
        if {$name in $trunk_names} {
          continue
        }
        set net [$block findNet $name]
        set arrivals {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend arrivals [pin_arrival $iterm]
          }
        }
        dict set leaf_arrival $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend names $name
      }
      dict set leaves $clock $names
    }
    # the start's registers of each clock, with their arrivals, and the gate copies' own delay
    set start_sinks [dict create clk_core {} cfg_clk {}]
    set gate_delays {}
    foreach clock {clk_core cfg_clk} {
      set queue [list [[$block findBTerm $clock] getNet]]
      while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [lsearch -exact $new_insts [$inst getName]] >= 0} {
            continue
          }
          set master [$inst getMaster]
          if {[tree_cell $master] || [string match $clock_gate_pattern [$master getName]]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
              lappend queue $output
              if {[string match $clock_gate_pattern [$master getName]]} {
                lappend gate_delays [expr {[pin_arrival [$inst getFirstOutput]] - [pin_arrival $iterm]}]
              }
            }
          } elseif {[sequential $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict lappend start_sinks $clock [list {*}[center $inst] [pin_arrival $iterm]]
          }
        }
      }
    }
    set gate_delay [expr {[tcl::mathop::+ {*}$gate_delays] / [llength $gate_delays]}]
    # a leaf whose sinks lie at the late end of the window takes no copy: the copy's load
    # would move them later and widen the skew (11 ps in the first pass of run X1)
    set late_end 0.0
    foreach clock {clk_core cfg_clk} {
      foreach sink [dict get $start_sinks $clock] {
        set late_end [expr {max($late_end, [lindex $sink 2])}]
      }
    }
    proc leaf_center {net} {
      set sx 0
      set sy 0
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [center [$iterm getInst]] x y
          incr sx $x
          incr sy $y
          incr count
        }
      }
      return [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    proc arrival_around {clock point} {
      set near {}
      foreach sink [dict get $::start_sinks $clock] {
        lappend near [list [distance [lrange $sink 0 1] $point] [lindex $sink 2]]
      }
      set near [lrange [lsort -integer -index 0 $near] 0 9]
      return [expr {[tcl::mathop::+ {*}[lmap item $near {lindex $item 1}]] / [llength $near]}]
    }
    proc leaf_for {clock point target} {
      set best ""
      set best_cost 0
      foreach name [dict get $::leaves $clock] {
        set net [$::block findNet $name]
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$loads >= $::max_fanout || ([dict exists $::leaf_taken $name] && [dict get $::leaf_taken $name] >= $::eco_leaf_copies)
            || [dict get $::leaf_arrival $name] > $::late_end - $::eco_leaf_late_guard} {
          continue
        }
        set driver [[$net getFirstOutput] getInst]
        set gap [um [distance [center $driver] $point]]
        if {$gap > $::eco_leaf_reach} {
          continue
        }
        set cost [expr {abs([dict get $::leaf_arrival $name] + $gap * $::eco_leaf_wire_ns_per_um - $target)
          + $gap * $::eco_leaf_ns_per_um}]
        if {$best eq "" || $cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
      return $best
    }
    # few gate copies a leaf, since each copy's wire loads the leaf's other sinks
    set leaf_taken [dict create]
    set gate_master [lindex [lmap inst [$block getInsts] {expr {[string match $clock_gate_pattern [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}}] 0]
    set clock_report [open $rpt.clocks.rpt w]
    puts $clock_report [format "gate copies' own delay %.3f ns, mean of %d" $gate_delay [llength $gate_delays]]
    set copies 0
    foreach clock {clk_core cfg_clk} {
      set left {}
      foreach entry $new_registers {
        if {[lindex $entry 1] eq $clock} {
          lappend left [list [lindex $entry 0] {*}[center [inst_of [lindex $entry 0]]]]
        }
      }
      set left [lsort -integer -index 1 $left]
      while {[llength $left] > 0} {
        # the western register left and its nearest neighbours within the gate copies' span
        set group [list [lindex $left 0]]
        set left [lrange $left 1 end]
        while {[llength $group] < $eco_gate_copy_size && [llength $left] > 0} {
          set best -1
          set best_span 0
          for {set i 0} {$i < [llength $left]} {incr i} {
            set items [concat $group [list [lindex $left $i]]]
            set xs [lmap item $items {lindex $item 1}]
            set ys [lmap item $items {lindex $item 2}]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            if {$span <= [dbu $gate_copy_span] && ($best < 0 || $span < $best_span)} {
              set best $i
              set best_span $span
            }
          }
          if {$best < 0} {
            break
          }
          lappend group [lindex $left $best]
          set left [lreplace $left $best $best]
        }
        set sx 0
        set sy 0
        foreach item $group {
          incr sx [lindex $item 1]
          incr sy [lindex $item 2]
        }
        set spot [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        set target [arrival_around $clock $spot]
        set leaf [leaf_for $clock $spot [expr {$target - $gate_delay}]]
        if {$leaf eq ""} {
          error "eco: no $clock leaf with room within $eco_leaf_reach um of [lindex $group 0 0]"
        }
        dict incr leaf_taken [$leaf getName]
        incr copies
        set gate_name "eco_clock_gate_$copies"
        set gate [new_inst $gate_name $gate_master]
        [$gate findITerm CLK] connect $leaf
        set tie [new_inst "${gate_name}_tie" sg13g2_tiehi]
        [$tie getFirstOutput] connect [net_of "${gate_name}_enable"]
        [$gate findITerm GATE] connect [net_of "${gate_name}_enable"]
        lassign [nearest_net $enable_nets $spot $max_fanout] enable enable_gap
        [$gate findITerm SCE] connect $enable
        set gated_net [net_of "${gate_name}_clock"]
        $gated_net setSigType CLOCK
        [$gate findITerm GCLK] connect $gated_net
        foreach item $group {
          [[inst_of [lindex $item 0]] findITerm CLK] connect $gated_net
        }
        $gate setLocation {*}$spot
        $gate setPlacementStatus PLACED
        $tie setLocation {*}$spot
        $tie setPlacementStatus PLACED
        set driver [[$leaf getFirstOutput] getInst]
        puts $clock_report [format "%s %s: %d registers, leaf %s at %.3f ns for %.3f ns, %.1f um" $gate_name $clock \
          [llength $group] [$leaf getName] [dict get $leaf_arrival [$leaf getName]] [expr {$target - $gate_delay}] \
          [um [distance [center $driver] $spot]]]
        foreach item $group {
          puts $clock_report "  [lindex $item 0]"
        }
      }
    }
    close $clock_report
    puts "eco: [llength $new_registers] registers behind $copies new gate copies"

    # a reused net is joined at its nearest copy, within the fanout limit
    set joined 0
    foreach name $new_insts {
      set inst [inst_of $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $aliases [$net getName]]} {
          continue
        }
        set candidates [concat [list [$net getName]] [dict get $aliases [$net getName]]]
        lassign [nearest_net $candidates [center $inst] $max_fanout] choice gap
        if {$choice ne "" && $choice ne $net} {
          $iterm disconnect
          $iterm connect $choice
          incr joined
        }
      }
    }
    puts "eco: $joined pins joined at a nearer copy of their net"


    # constants: a tie cell beside each register that reads one
    set ties 0
    foreach name $new_insts {
      set inst [inst_of $name]
      if {![regexp {^sg13g2_tie(hi|lo)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      foreach iterm [lrange $loads 1 end] {
        set tie_name "eco_tie_[incr ties]"
        set tie [new_inst $tie_name [[$inst getMaster] getName]]
        set tie_net [net_of "${tie_name}_net"]
        [$tie getFirstOutput] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        $tie setLocation {*}[center [$iterm getInst]]
        $tie setPlacementStatus PLACED
      }
    }


    # scan: each group of new registers goes into the nearest link of a chain of its clock
    set chains [chain_report $::env(ECO_CHAINS)]
    set chain_clock [dict create]
    set port $scan_port_base
    foreach {clock count} $scan_chains {
      for {set k 0} {$k < $count} {incr k} {
        dict set chain_clock $port $clock
        incr port
      }
    }
    foreach clock {clk_core cfg_clk} {
      set group {}
      foreach entry $new_registers {
        if {[lindex $entry 1] eq $clock} {
          lappend group [list [lindex $entry 0] {*}[center [inst_of [lindex $entry 0]]]]
        }
      }
      # groups along x, broken where the registers lie far apart
      set group [lsort -integer -index 1 $group]
      set clusters {}
      set cluster {}
      set last_x ""
      foreach item $group {
        if {$last_x ne "" && [lindex $item 1] - $last_x > [dbu 150.0]} {
          lappend clusters $cluster
          set cluster {}
        }
        lappend cluster $item
        set last_x [lindex $item 1]
      }
      if {[llength $cluster] > 0} {
        lappend clusters $cluster
      }
      foreach cluster $clusters {
        # nearest-neighbour order from the western register
        set order [list [lindex $cluster 0]]
        set left [lrange $cluster 1 end]
        while {[llength $left] > 0} {
          set here [lrange [lindex $order end] 1 2]
          set best 0
          for {set i 1} {$i < [llength $left]} {incr i} {
            if {[distance [lrange [lindex $left $i] 1 2] $here] < [distance [lrange [lindex $left $best] 1 2] $here]} {
              set best $i
            }
          }
          lappend order [lindex $left $best]
          set left [lreplace $left $best $best]
        }
        # the link whose first flop lies nearest the group's first register
        set first [lrange [lindex $order 0] 1 2]
        set best_port ""
        set best_index -1
        set best_gap 0
        dict for {chain_port names} $chains {
          if {[dict get $chain_clock $chain_port] ne $clock} {
            continue
          }
          for {set i 0} {$i < [llength $names] - 1} {incr i} {
            set gap [distance [center [inst_of [lindex $names $i]]] $first]
            if {$best_port eq "" || $gap < $best_gap} {
              set best_port $chain_port
              set best_index $i
              set best_gap $gap
            }
          }
        }
        set names [dict get $chains $best_port]
        set next [iterm_of [lindex $names [expr {$best_index + 1}]] SCD]
        set feed [$next getNet]
        $next disconnect
        set previous $feed
        foreach item $order {
          set inst [inst_of [lindex $item 0]]
          [$inst findITerm SCD] connect $previous
          set previous [[$inst findITerm Q] getNet]
          if {$previous eq "NULL"} {
            error "eco: [lindex $item 0] has no output net"
          }
          lassign [nearest_net $enable_nets [center $inst] $max_fanout] enable gap
          if {$enable eq ""} {
            error "eco: no scan enable net with room for [$inst getName]"
          }
          [$inst findITerm SCE] connect $enable
        }
        $next connect $previous
        set inserted [lmap item $order {lindex $item 0}]
        dict set chains $best_port [concat [lrange $names 0 $best_index] $inserted [lrange $names [expr {$best_index + 1}] end]]
        puts [format "eco: %d %s registers into chain %d after %s" [llength $order] $clock $best_port [lindex $names $best_index]]
      }
    }
    set channel [open $flow_dir/reports/scan_chains.txt w]
    dict for {chain_port names} $chains {
      foreach name $names {
        puts $channel "$chain_port $name"
      }
    }
    close $channel

    # the gate copies and ties made since go into legal sites with every other cell
    # held, so that the groups behind each gate copy stay as they were formed; no start cell
    # may have moved
    set placed_new {}
    foreach name $new_insts {
      set inst [inst_of $name]
      if {![regexp {^eco_(clock_gate|tie)_} $name]} {
        $inst setPlacementStatus LOCKED
        lappend placed_new $inst
      }
    }
    foreach inst $held {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst [concat $held $placed_new] {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set moved 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $start $name]} {
        continue
      }
      set was [dict get $start $name]
      if {[lrange $was 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        puts "eco: $name moved"
        incr moved
      }
    }
    if {$moved > 0} {
      error "eco: $moved start cells moved"
    }

    # nets whose pins changed lose their wires, and are routed again
    set touched {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend touched $name
    }
    set trunk_touched 0
    foreach net [trunk_nets] {
      if {[lsearch -exact $touched [$net getName]] >= 0} {
        puts "eco: trunk net [$net getName] changes"
        incr trunk_touched
      }
    }
    puts "eco: [llength $touched] nets to route, $trunk_touched of them on the trunk"
    if {$trunk_touched > 0} {
      error "eco: the change reaches the clock trunk"
    }

    set keepouts [bank_keepouts]
    foreach keepout $keepouts {
      odb::dbObstruction_create $block {*}$keepout
    }
    set_routing_layers -signal $signal_layers -clock "[lindex $trunk_layers 0]-[lindex $trunk_layers end]"
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -end_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $rpt.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] end] -or_seed $route_seed -verbose 1

    set trunk_restored [keep_trunk $trunk_wires $rpt.drc.rpt]
    set antennas [check_antennas -report_file $rpt.antenna.rpt]
    set markers 0
    foreach marker_category [$block getMarkerCategories] {
      if {[$marker_category getName] eq "DRC"} {
        incr markers [$marker_category getMarkerCount]
      }
    }

    # what changed, against the start
    set after [signatures]
    set rerouted 0
    dict for {name pins} $after {
      if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        incr rerouted
      }
    }
    set listing [open $rpt.nets.rpt w]
    dict for {name pins} $after {
      if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        puts $listing $name
      }
    }
    close $listing
    set listing [open $rpt.start_cells.rpt w]
    foreach name [dict keys $start] {
      if {[$block findInst $name] ne "NULL"} {
        puts $listing $name
      }
    }
    close $listing
    set summary [open $rpt.summary.rpt w]
    puts $summary "cells added: [llength $new_insts] ([llength $new_registers] registers, [expr {[llength $new_insts] - [llength $new_registers]}] gates and ties)"
    puts $summary "cells removed: [llength $removed]"
    puts $summary "fill cells removed: $fill_before"
    puts $summary "pins rewired: $rewired"
    puts $summary "nets to route: [llength $touched]"
    puts $summary "trunk nets touched: $trunk_touched"
    puts $summary "trunk wires written back after the router moved them: $trunk_restored"
    puts $summary "start cells moved: $moved"
    puts $summary "router violations: $markers"
    puts $summary "antenna violations: $antennas"
    close $summary
    set listing [open $rpt.removed.rpt w]
    foreach item $removed {
      puts $listing [join $item " "]
    }
    close $listing
    flow_save 9_1_patch
    if {$markers > 0} {
      error "eco: $markers violations left by the router, see $rpt.drc.rpt"
    }
  }
  repair {
    # slow and fast together, each on its own extraction read ahead of the constraints
    define_corners slow fast
    set slow_cells [lindex [dict get $corner_liberty slow] 0]
    foreach corner {slow fast} {
      lassign [dict get $corner_liberty $corner] cells sram
      read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram_master}_$sram.lib
      foreach lib $block_libs(slow) {
        read_liberty -corner $corner [string map [list _$slow_cells.lib _$cells.lib] $lib]
      }
    }
    read_db $flow_dir/9_1_patch.odb
    set block [ord::get_db_block]
    source [file join $longlife_dir trunk_rule.tcl]
    source [file join $flow_root extraction.tcl]
    proc read_corner_parasitics {prefix} {
      extract_corners $prefix
      foreach corner {slow fast} {
        set file [corner_spef $prefix $corner]
        check_corner_spef $file $corner
        read_spef -corner $corner $file
      }
    }
    read_corner_parasitics $flow_dir/9_1_patch
    set ::output_hold_margin $eco_output_hold_margin
    flow_read_constraints
    set_dont_use $dont_use_cells
    set test_ports [get_ports {scan_en test_mode}]
    proc report_slacks {label} {
      set_case_analysis 0 $::test_ports
      set setup [worst_slack -max]
      unset_case_analysis $::test_ports
      set hold [worst_slack -min]
      set line [format "%s: setup %.3f ns, hold %.3f ns" $label $setup $hold]
      puts "eco: $line"
      return $line
    }
    set lines [list [report_slacks "patched and routed"]]

    # the start's cells and the nets that the patch left alone are held; repair works on the rest
    set start_cells [dict create]
    set channel [open $::env(ECO_START_CELLS)]
    while {[gets $channel name] >= 0} {
      dict set start_cells $name 1
    }
    close $channel
    set touched_nets [dict create]
    set channel [open $flow_dir/reports/eco.nets.rpt]
    while {[gets $channel name] >= 0} {
      dict set touched_nets $name 1
    }
    close $channel
    set held_cells {}
    foreach inst [$block getInsts] {
      if {[dict exists $start_cells [$inst getName]]} {
        lappend held_cells [$inst getName]
      }
    }
    set held_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
        lappend held_nets [$net getName]
      }
    }
    set_dont_touch [get_cells $held_cells]
    set_dont_touch [get_nets $held_nets]

    # start cells, new registers and their gate copies locked in their sites: the repair's own
    # legalizing would otherwise nudge start cells and pull the groups behind the gate copies
    # apart. the patch's gates may move
    set held {}
    set start_places [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set start_cell [dict exists $start_cells $name]
      if {$start_cell} {
        dict set start_places $name [list {*}[$inst getLocation] [$inst getOrient]]
      }
      if {[$inst getPlacementStatus] eq "PLACED"
          && ($start_cell || [sequential [$inst getMaster]] || [regexp {^eco_(clock_gate|tie)_} $name])} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }

    set before [signatures]
    set trunk_wires [trunk_wire_list]
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 $test_ports
    repair_timing -setup -setup_margin $eco_setup_margin
    unset_case_analysis $test_ports
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 $test_ports
    repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $hold_margin
    unset_case_analysis $test_ports
    unset_dont_touch [get_cells $held_cells]
    unset_dont_touch [get_nets $held_nets]

    # new cells legal with every start cell held, then the changed nets routed again
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set moved 0
    dict for {name place} $start_places {
      set inst [$block findInst $name]
      if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        puts "eco: $name moved"
        incr moved
      }
    }
    if {$moved > 0} {
      error "eco: the repair moved $moved start cells"
    }
    set changed 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
    global_route -end_incremental
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $rpt.repair_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] end] -or_seed $route_seed -verbose 1
    set trunk_restored [keep_trunk $trunk_wires $rpt.repair_drc.rpt]
    set antennas [check_antennas -report_file $rpt.repair_antenna.rpt]
    set markers 0
    foreach marker_category [$block getMarkerCategories] {
      if {[$marker_category getName] eq "DRC"} {
        incr markers [$marker_category getMarkerCount]
      }
    }
    flow_save 7_3_eco
    read_corner_parasitics $flow_dir/7_3_eco
    lappend lines [report_slacks "repaired"]
    set summary [open $rpt.repair.rpt w]
    puts $summary [join $lines \n]
    puts $summary "nets routed again: $changed"
    puts $summary "trunk wires written back after the router moved them: $trunk_restored"
    puts $summary "router violations: $markers"
    puts $summary "antenna violations: $antennas"
    close $summary
    if {$markers > 0} {
      error "eco: $markers violations left by the router, see $rpt.repair_drc.rpt"
    }
  }
  default {
    error "eco: FLOW_STEP is patch or repair"
  }
}

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

set stage 7_2_route
if {[info exists ::env(FLOW_ECO_FROM)]} {
  set stage $::env(FLOW_ECO_FROM)
}
# the slow and the fast corner together, so that hold is repaired where it is tightest;
# the design has no divided clock whose latency the two could mix
define_corners slow fast
set rc_corners {slow fast}
set slow_cells [lindex [dict get $corner_liberty slow] 0]
foreach corner {slow fast} {
  lassign [dict get $corner_liberty $corner] cells sram
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram_master}_$sram.lib
  foreach lib $block_libs(slow) {
    read_liberty -corner $corner [string map [list _$slow_cells.lib _$cells.lib] $lib]
  }
}
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]

# each corner times its own extracted wires, and the constraints are read after them, as
# the sign-off timing reads them
source [file join $flow_root extraction.tcl]
proc read_corner_parasitics {prefix} {
  extract_corners $prefix
  foreach corner $::rc_corners {
    set file [corner_spef $prefix $corner]
    check_corner_spef $file $corner
    read_spef -corner $corner $file
  }
}
read_corner_parasitics $flow_dir/$stage
if {[info exists eco_output_hold_margin]} {
  set ::output_hold_margin $eco_output_hold_margin
}
flow_read_constraints
set_dont_use $dont_use_cells
set longlife_dir [file join [file dirname [file dirname $::env(FLOW_SDC)]] build longlife]
source [file join $longlife_dir trunk_rule.tcl]
set test_ports [get_ports {scan_en test_mode}]
set rpt $flow_dir/reports/7_3_eco

proc report_slacks {label} {
  set_case_analysis 0 $::test_ports
  set setup [worst_slack -max]
  set tns [total_negative_slack -max]
  unset_case_analysis $::test_ports
  set hold [worst_slack -min]
  set line [format "%s: setup %.3f ns (tns %.3f ns), hold %.3f ns" $label $setup $tns $hold]
  puts "eco: $line"
  return $line
}

# cells and pins of each net, so that the nets that the repair touches can be found
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return [lsort $pins]
}

set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend bank_clock_pins "[$inst getName]/$sram_clock_pin"
  }
}

set lines [list [report_slacks "routed $stage"]]

set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_signature $net]
}

# limits, setup in functional mode, hold with the shift paths and a margin into the banks
global_route -start_incremental

# hardened blocks: buffers in front of each block's clock pin put the block's gates and
# registers, whose arrivals from its pin its views give, inside the window of the top's
# own sinks, as the routed wires time them
if {[info exists ::env(FLOW_BLOCK_CLOCKS)] && $::env(FLOW_BLOCK_CLOCKS) ne ""} {
  source [file join $flow_root clock_nets.tcl]
  set block_clock [dict create]
  set channel [open $::env(FLOW_BLOCK_CLOCKS)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\w+)\s+(-?[0-9.]+)$} $line -> key value]} {
      dict set block_clock $key $value
    }
  }
  close $channel
  foreach key {gates_first registers_mean registers_last} {
    if {![dict exists $block_clock $key]} {
      error "eco: no $key in $::env(FLOW_BLOCK_CLOCKS)"
    }
  }
  set top_gates {}
  set top_registers {}
  set block_pins {}
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
      if {[$master isBlock]} {
        if {[$master getName] ne $sram_master} {
          lappend block_pins [$iterm getName]
        }
      } elseif {[string match $clock_gate_pattern [$master getName]]} {
        lappend top_gates $arrival
      } elseif {![clock_cell $master]} {
        lappend top_registers $arrival
      }
    }
  }
  set low [expr {[tcl::mathfunc::min {*}$top_gates] - [dict get $block_clock gates_first]}]
  set high [expr {[tcl::mathfunc::max {*}$top_registers] - [dict get $block_clock registers_last]}]
  if {$low <= $high} {
    set block_target [expr {($low + $high) / 2.0}]
  } else {
    set block_target [expr {[tcl::mathop::+ {*}$top_registers] / [llength $top_registers]
      - [dict get $block_clock registers_mean]}]
  }
  set row_height [[core_site] getHeight]
  # a clock pad takes the first row outward from the pin's edge where it overlaps no fixed or
  # firm cell, and the pads stand in that order in one column, the last one nearest, each
  # with its output over the input that it drives, so that their nets run straight on the
  # trunk layers; legalized side by side in one row, a jog into the pin went onto Metal3 (run R5)
  proc held_cells {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
        lappend held [list [$inst getName] [$inst getBBox]]
      }
    }
    return $held
  }
  proc place_on_row {inst x y step} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
      set bounds [$row getBBox]
      if {$x < [$bounds xMin] || $x > [$bounds xMax]} {
        continue
      }
      set offset [expr {([$bounds yMin] - $y) * $step}]
      if {$offset > -1} {
        lappend rows [list $offset $row]
      }
    }
    set width [[$inst getMaster] getWidth]
    foreach entry [lsort -integer -index 0 $rows] {
      set row [lindex $entry 1]
      set bounds [$row getBBox]
      set site [[$row getSite] getWidth]
      set left [expr {[$bounds xMin] + round(double($x - [$bounds xMin]) / $site) * $site}]
      set free 1
      foreach held $::held {
        set box [lindex $held 1]
        if {$left < [$box xMax] && $left + $width > [$box xMin] &&
            [$bounds yMin] < [$box yMax] && [$bounds yMax] > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setPlacementStatus PLACED
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$bounds yMin]
        $inst setPlacementStatus FIRM
        lappend ::held [list [$inst getName] [$inst getBBox]]
        return [$bounds yMin]
      }
    }
    error "eco: no free row for [$inst getName] at x $x"
  }
  proc pad_chain {pin} {
    set chain {}
    set load [[ord::get_db_block] findITerm $pin]
    while 1 {
      set inst [[[$load getNet] getFirstOutput] getInst]
      if {![string match *_clock_pad* [$inst getName]]} {
        return $chain
      }
      lappend chain $inst
      set load [$inst findITerm A]
    }
  }
  proc place_column {pin} {
    set pin_iterm [[ord::get_db_block] findITerm $pin]
    set box [$pin_iterm getBBox]
    set outline [[$pin_iterm getInst] getBBox]
    set chain [pad_chain $pin]
    set names [lmap inst $chain {$inst getName}]
    set kept {}
    foreach held $::held {
      if {[lindex $held 0] ni $names} {
        lappend kept $held
      }
    }
    set ::held $kept
    set halo [dbu [expr {2 * $::macro_halo}]]
    set row_height [[core_site] getHeight]
    if {[$box yCenter] - [$outline yMin] < [$outline yMax] - [$box yCenter]} {
      set step -1
      set y [expr {[$outline yMin] - $halo - $row_height}]
    } else {
      set step 1
      set y [expr {[$outline yMax] + $halo}]
    }
    set x [$box xCenter]
    foreach inst $chain {
      set master [$inst getMaster]
      set left [expr {$x - [[[$master findMTerm X] getBBox] xCenter]}]
      set y [expr {[place_on_row $inst $left $y $step] + $step * $row_height}]
      set x [expr {[lindex [$inst getLocation] 0] + [[[$master findMTerm A] getBBox] xCenter]}]
    }
  }
  set held [held_cells]
  set block_report [open $rpt.blocks.rpt w]
  puts $block_report [format "top: gates from %.3f ns, registers %.3f to %.3f ns; block clock pins wanted at %.3f ns" \
    [tcl::mathfunc::min {*}$top_gates] [tcl::mathfunc::min {*}$top_registers] \
    [tcl::mathfunc::max {*}$top_registers] $block_target]
  # the size of the pad nearest a pin that brings the pin closest to a time: the size stays
  # on the pad, and the miss is returned with it
  proc trim_nearest {pin aim} {
    set nearest [lindex [pad_chain $pin] 0]
    set best [[$nearest getMaster] getName]
    set best_error [expr {abs([get_property [get_pins $pin] arrival_max_rise] - $aim)}]
    foreach master $::block_clock_trims {
      replace_cell [$nearest getName] $master
      set error [expr {abs([get_property [get_pins $pin] arrival_max_rise] - $aim)}]
      if {$error < $best_error - 1e-4} {
        set best $master
        set best_error $error
      }
    }
    replace_cell [$nearest getName] $best
    return [list $best_error $best]
  }

  # the pads aim early by the bias, since the estimates of their new nets read the pins early
  # against the extracted wires, and the extracted round below sizes them again
  set aim [expr {$block_target - $block_clock_bias}]
  foreach pin $block_pins {
    set before_arrival [get_property [get_pins $pin] arrival_max_rise]
    set pads 0
    set fewer ""
    while {[get_property [get_pins $pin] arrival_max_rise] < $aim - 0.03 && $pads < 8} {
      if {$pads > 0} {
        set fewer [trim_nearest $pin $aim]
        replace_cell [[lindex [pad_chain $pin] 0] getName] $block_clock_buffer
      }
      set pin_iterm [$block findITerm $pin]
      set box [$pin_iterm getBBox]
      set outline [[$pin_iterm getInst] getBBox]
      if {[$box yCenter] - [$outline yMin] < [$outline yMax] - [$box yCenter]} {
        set pad_y [expr {[um [$outline yMin]] - 2 * $macro_halo}]
      } else {
        set pad_y [expr {[um [$outline yMax]] + 2 * $macro_halo}]
      }
      regsub -all {[^A-Za-z0-9_]} "[[$pin_iterm getInst] getName]_clock_pad$pads" _ name
      set pad [insert_buffer -buffer_cell $block_clock_buffer -load_pins [list $pin] \
        -buffer_name $name -net_name $name -location [list [um [$box xCenter]] $pad_y]]
      set net [[[$block findInst [$pad getName]] getFirstOutput] getNet]
      $net setSigType CLOCK
      assign_ndr -ndr $trunk_rule -net [$net getName]
      hook_net_layers [lindex $trunk_layers 0] [lindex $trunk_layers end] [get_nets [$net getName]]
      incr pads
    }

    # one pad moves the pin by about 0.15 ns and the window can be narrower (run R5), so the
    # nearest pad is sized, and the last pad goes again where one pad fewer comes closer
    if {$pads > 0} {
      lassign [trim_nearest $pin $aim] error best
      if {$fewer ne "" && [lindex $fewer 0] < $error} {
        remove_buffers [list [[lindex [pad_chain $pin] 0] getName]]
        incr pads -1
        set best [lindex $fewer 1]
        replace_cell [[lindex [pad_chain $pin] 0] getName] $best
      }
      place_column $pin
    }
    set last [expr {$pads > 0 ? ", the nearest $best" : ""}]
    set line [format "%s: %.3f ns, %d buffers%s, %.3f ns" $pin $before_arrival $pads $last \
      [get_property [get_pins $pin] arrival_max_rise]]
    puts $block_report $line
    puts "eco: block clock $line"
  }
  close $block_report
}

repair_design -slew_margin $slew_margin
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $eco_setup_margin
unset_case_analysis $test_ports
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins $bank_clock_pins]
if {[info exists block_pins] && [llength $block_pins] > 0} {
  set_clock_uncertainty -hold [expr {0.05 + $block_hold_margin}] [get_pins $block_pins]
}
repair_timing -hold -hold_margin $hold_margin
# where hold buffers at a port went onto paths that setup needs, setup is repaired again
# with the hold margin kept
for {set round 0} {$round < $eco_setup_rounds} {incr round} {
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $hold_margin
  unset_case_analysis $test_ports
}
unset_clock_uncertainty -hold [get_pins $bank_clock_pins]
if {[info exists block_pins] && [llength $block_pins] > 0} {
  unset_clock_uncertainty -hold [get_pins $block_pins]
}
# wires of new nets and of nets whose cells changed or moved go; the rest stays routed
proc route_changes {before} {
  detailed_placement
  check_placement -verbose
  set touched 0
  foreach net [$::block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "eco: $touched nets touched"
  global_route -end_incremental
  repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
  detailed_route -output_drc $::rpt.drc.rpt -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] end] -or_seed $::route_seed -verbose 1
  set antennas [check_antennas -report_file $::rpt.antenna.rpt]
  set markers 0
  foreach marker_category [$::block getMarkerCategories] {
    if {[$marker_category getName] eq "DRC"} {
      incr markers [$marker_category getMarkerCount]
    }
  }
  flow_save 7_3_eco
  return [list $touched $antennas $markers]
}

proc signatures {} {
  set before [dict create]
  foreach net [$::block getNets] {
    dict set before [$net getName] [net_signature $net]
  }
  return $before
}

lassign [route_changes $before] touched antennas markers

# the router's patches are saved above, since extraction drops them
read_corner_parasitics $flow_dir/7_3_eco

# on the extracted wires the two pads nearest each partition's clock pin take the sizes that
# bring the pin closest to its target, since the estimates of the pads' new nets missed it
# by up to 0.07 ns (run R5)
if {[info exists block_pins] && [llength $block_pins] > 0} {
  set before [signatures]
  global_route -start_incremental
  set held [held_cells]
  set trimmed 0
  set block_report [open $rpt.blocks.rpt a]
  foreach pin $block_pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set nearest {}
    set load [$block findITerm $pin]
    while {[llength $nearest] < 2} {
      set inst [[[$load getNet] getFirstOutput] getInst]
      if {![string match *_clock_pad* [$inst getName]]} {
        break
      }
      lappend nearest [$inst getName]
      set load [$inst findITerm A]
    }
    if {abs($arrival - $block_target) <= $block_clock_tolerance || [llength $nearest] == 0} {
      puts $block_report [format "%s: %.3f ns extracted, kept" $pin $arrival]
      continue
    }
    set kept [lmap name $nearest {[[$block findInst $name] getMaster] getName}]
    set best $kept
    set best_error [expr {abs($arrival - $block_target)}]
    set choices [list {}]
    foreach name $nearest {
      set longer {}
      foreach choice $choices {
        foreach master $block_clock_trims {
          lappend longer [concat $choice $master]
        }
      }
      set choices $longer
    }
    foreach choice $choices {
      foreach name $nearest master $choice {
        replace_cell $name $master
      }
      set error [expr {abs([get_property [get_pins $pin] arrival_max_rise] - $block_target)}]
      if {$error < $best_error - 1e-4} {
        set best $choice
        set best_error $error
      }
    }
    foreach name $nearest master $best {
      replace_cell $name $master
    }
    if {$best ne $kept} {
      incr trimmed
      place_column $pin
    }
    set line [format "%s: %.3f ns extracted, %s for %s, %.3f ns" $pin $arrival [join $best {, }] \
      [join $nearest {, }] [get_property [get_pins $pin] arrival_max_rise]]
    puts $block_report $line
    puts "eco: block clock $line"
  }
  close $block_report
  if {$trimmed > 0} {
    lassign [route_changes $before] more antennas markers
    incr touched $more
    read_corner_parasitics $flow_dir/7_3_eco
  } else {
    global_route -end_incremental
  }
}

lappend lines [report_slacks "after the repair"]
set summary [open $rpt.summary.rpt w]
puts $summary [join $lines \n]
puts $summary "nets touched: $touched"
puts $summary "router violations: $markers"
puts $summary "antenna violations: $antennas"
close $summary
if {$markers > 0} {
  error "eco: $markers violations left by the router, see $rpt.drc.rpt"
}

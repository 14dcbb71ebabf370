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
  proc place_on_row {inst x y} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
      set bounds [$row getBBox]
      if {$x < [$bounds xMin] || $x > [$bounds xMax]} {
        continue
      }
      set distance [expr {abs([$bounds yMin] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $row
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no row under [$inst getName] at x $x"
    }
    set bounds [$best getBBox]
    set site [[$best getSite] getWidth]
    set x [expr {[$bounds xMin] + round(double($x - [$bounds xMin]) / $site) * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$bounds yMin]
    $inst setPlacementStatus FIRM
  }
  set block_report [open $rpt.blocks.rpt w]
  puts $block_report [format "top: gates from %.3f ns, registers %.3f to %.3f ns; block clock pins wanted at %.3f ns" \
    [tcl::mathfunc::min {*}$top_gates] [tcl::mathfunc::min {*}$top_registers] \
    [tcl::mathfunc::max {*}$top_registers] $block_target]
  foreach pin $block_pins {
    set before_arrival [get_property [get_pins $pin] arrival_max_rise]
    set pads 0
    while {[get_property [get_pins $pin] arrival_max_rise] < $block_target - 0.03 && $pads < 8} {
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

    # the pads stand in one column off the pin's edge, the last one nearest, each with its
    # output over the pin, so that their nets run straight on the trunk layers; legalized side
    # by side in one row, the jog into the pin went onto Metal3 (run R5)
    set pin_iterm [$block findITerm $pin]
    set box [$pin_iterm getBBox]
    set outline [[$pin_iterm getInst] getBBox]
    set south [expr {[$box yCenter] - [$outline yMin] < [$outline yMax] - [$box yCenter]}]
    set load $pin_iterm
    for {set rank 0} {$rank < $pads} {incr rank} {
      set driver [[$load getNet] getFirstOutput]
      set inst [$driver getInst]
      if {$south} {
        set y [expr {[$outline yMin] - [dbu [expr {2 * $macro_halo}]] - ($rank + 1) * $row_height}]
      } else {
        set y [expr {[$outline yMax] + [dbu [expr {2 * $macro_halo}]] + $rank * $row_height}]
      }
      place_on_row $inst [expr {[$box xCenter] - [[[$driver getMTerm] getBBox] xCenter]}] $y
      set load [$inst findITerm A]
    }
    set line [format "%s: %.3f ns, %d buffers, %.3f ns" $pin $before_arrival $pads \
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
detailed_placement
check_placement -verbose

# wires of new nets and of nets whose cells changed or moved go; the rest stays routed
set touched 0
foreach net [$block getNets] {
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
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $rpt.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] end] -or_seed $route_seed -verbose 1
set antennas [check_antennas -report_file $rpt.antenna.rpt]
flow_save 7_3_eco

set markers 0
foreach marker_category [$block getMarkerCategories] {
  if {[$marker_category getName] eq "DRC"} {
    incr markers [$marker_category getMarkerCount]
  }
}

# the router's patches are saved above, since extraction drops them
read_corner_parasitics $flow_dir/7_3_eco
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

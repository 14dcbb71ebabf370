source [file join [file dirname [info script]] common.tcl]

flow_open 5_3_place
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set longlife_dir [file join [file dirname [file dirname $::env(FLOW_SDC)]] build longlife]
source [file join $longlife_dir trunk_rule.tcl]

source [file join $flow_root clock_nets.tcl]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc buffer_name {inst suffix} {
  set name "[$inst getName]_$suffix"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  return $name
}

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# the banks leave the tree while it is built and are hung on an earlier level after it
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set clock_iterm [$inst findITerm $sram_clock_pin]
    set root_net [$clock_iterm getNet]
    $clock_iterm disconnect
    lappend banks $inst
  }
}
if {[llength $banks] == 0} {
  error "cts: no $sram_master in the design"
}

# gates are copied until each copy drives at most gate_copy_size registers, placed
# among them. a gate's clock pin then leads its registers by the gate's own delay, where a
# tree of its own would add a level or more and the gates would fall out of the skew budget
proc split_loads {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::gate_copy_size && $span_x + $span_y <= $::gate_copy_span} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
  set size [expr {[llength $loads] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$size - 1}]]] [split_loads [lrange $sorted $size end]]]
}

set gate_copies 0
set gates_split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $clock_gate_pattern [$master getName]]} {
    continue
  }
  set output_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list $iterm [um [$box xCenter]] [um [$box yCenter]]]
    }
  }
  set groups [split_loads $loads]
  set count [llength $groups]
  set index 0
  foreach group $groups {
    set x [mean [lmap load $group {lindex $load 1}]]
    set y [mean [lmap load $group {lindex $load 2}]]
    if {$index == 0} {
      set copy $inst
    } else {
      set name [buffer_name $inst copy$index]
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {GATE SCE CLK} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    incr index
  }
  if {$count > 1} {
    incr gates_split
  }
}
detailed_placement
puts "cts: $gates_split clock gates split into $gate_copies more copies"
# trees from the clocks' ports only, so that the nets behind the gate copies stay as they are
set source_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend source_nets [$bterm getNet]
    }
  }
}
hook_clock_tree $cts_cluster_size $cts_buffers $cts_max_skew $source_nets

set ::clock_tree_built 1
flow_read_constraints
estimate_parasitics -placement

# nets reached from the clock port through buffers alone, which no gate can stop
set ungated {}
set queue [list $root_net]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend queue [[$inst getFirstOutput] getNet]
    }
  }
}

proc driver_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [late_arrival [$iterm getName]]
    }
  }
  return 0.0
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# taps: nets of the free tree that feed buffers
set taps {}
foreach net $ungated {
  if {[$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_cell [[$iterm getInst] getMaster]]} {
      lappend taps $net
      break
    }
  }
}

proc distance {net x y} {
  set nearest 1e9
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set nearest [expr {min($nearest, abs([um [$box xCenter]] - $x) + abs([um [$box yCenter]] - $y))}]
  }
  return $nearest
}

# tap whose arrival with the wire to (x, y) comes closest to the one wanted, with room
# for one more load
proc nearest_tap {wanted x y used} {
  set best ""
  set best_cost 1e9
  foreach net $::taps {
    if {[lsearch -exact $used $net] >= 0 || [load_count $net] >= $::cts_cluster_size} {
      continue
    }
    set cost [expr {abs([driver_arrival $net] - $wanted) + 0.0002 * [distance $net $x $y]}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no free tree net left for the bank clocks"
  }
  return $best
}

# banks whose clock pins lie within reach of each other share a feeder
set groups {}
foreach inst $banks {
  set box [[$inst findITerm $sram_clock_pin] getBBox]
  set x [um [$box xCenter]]
  set y [um [$box yCenter]]
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] members group_x group_y
    if {abs($group_x - $x) + abs($group_y - $y) <= $sram_clock_reach} {
      set count [llength $members]
      lappend members $inst
      set group_x [expr {($group_x * $count + $x) / ($count + 1)}]
      set group_y [expr {($group_y * $count + $y) / ($count + 1)}]
      lset groups $index [list $members $group_x $group_y]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list [list $inst] $x $y]
  }
}

# each group of banks gets a feeder between them and a buffer beside each bank's pin,
# fed from the tree net that lets the bank clocks lead their read registers by the
# planned advance. the read access leaves about 0.1 ns of the period, and the address
# side has time to give
set sram_report [open $flow_dir/reports/6_cts.sram_clock.rpt w]
set sram_pins {}
set used {}
foreach group $groups {
  lassign $group members group_x group_y
  set used {}
  set group_pins {}
  set targets {}
  foreach inst $members {
    set registers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
          lappend registers "[[$load getInst] getName]/CLK"
        }
      }
    }
    set reference [mean [lmap pin [lsort -unique $registers] {late_arrival $pin}]]
    dict set references $inst $reference
    lappend targets [expr {$reference - $sram_clock_advance}]
    lappend group_pins [[$inst findITerm $sram_clock_pin] getName]
  }
  set target [mean $targets]

  # feeder first, then one buffer at each pin; two buffers and their wires take about 0.45 ns
  set tap [nearest_tap [expr {$target - 0.45}] $group_x $group_y $used]
  foreach inst $members {
    [$inst findITerm $sram_clock_pin] connect $tap
  }
  set feeder [insert_buffer -buffer_cell $sram_feeder_buffer -load_pins $group_pins \
    -buffer_name [buffer_name [lindex $members 0] feeder] -net_name [buffer_name [lindex $members 0] feeder] \
    -location [list $group_x $group_y]]
  set feeder [$block findInst [$feeder getName]]
  foreach inst $members {
    set clock_iterm [$inst findITerm $sram_clock_pin]
    set bank_box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set buffer_y [expr {[um [$bank_box yMax]] + 2 * $macro_halo}]
    } else {
      set buffer_y [expr {[um [$bank_box yMin]] - 2 * $macro_halo}]
    }
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [$clock_iterm getName]] \
      -buffer_name [buffer_name $inst clock] -net_name [buffer_name $inst clock] \
      -location [list [um [[$clock_iterm getBBox] xCenter]] $buffer_y]]
    [[[$block findInst [$buffer getName]] getFirstOutput] getNet] setSigType CLOCK
  }
  [[$feeder getFirstOutput] getNet] setSigType CLOCK

  # move the feeder's input over the taps, keep the latest one that is not late and make up
  # the rest with buffers in front of the feeder
  set input_iterm [$feeder findITerm A]
  set early ""
  for {set trial 0} {$trial < 6} {incr trial} {
    lappend used $tap
    estimate_parasitics -placement
    set arrival [mean [lmap pin $group_pins {late_arrival $pin}]]
    set miss [expr {$arrival - $target}]
    puts [format "cts: banks from %s at %.3f ns, target %.3f ns" [$tap getName] $arrival $target]
    if {$miss <= 0.1 && ($early eq "" || $miss > [lindex $early 1])} {
      set early [list $tap $miss]
    }
    if {abs($miss) <= 0.05} {
      break
    }
    set extra [expr {$arrival - [driver_arrival $tap]}]
    set tap [nearest_tap [expr {$target - $extra}] $group_x $group_y $used]
    $input_iterm disconnect
    $input_iterm connect $tap
  }
  if {$early eq ""} {
    error "cts: no tree net early enough for the banks at ($group_x, $group_y)"
  }
  set tap [lindex $early 0]
  $input_iterm disconnect
  $input_iterm connect $tap
  set pads 0
  while {1} {
    estimate_parasitics -placement
    set arrival [mean [lmap pin $group_pins {late_arrival $pin}]]
    if {$arrival - $target > -0.08 || $pads >= 6} {
      break
    }
    set name [buffer_name [lindex $members 0] pad$pads]
    set pad [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [$input_iterm getName]] \
      -buffer_name $name -net_name $name -location [list $group_x $group_y]]
    [[[$block findInst [$pad getName]] getFirstOutput] getNet] setSigType CLOCK
    incr pads
  }
  puts [format "cts: banks from %s and %d buffers at %.3f ns, target %.3f ns" [$tap getName] $pads \
    $arrival $target]
  foreach inst $members pin $group_pins {
    set arrival [late_arrival $pin]
    set reference [dict get $references $inst]
    set offset [expr {$arrival - $reference}]
    puts $sram_report [format "%-45s read registers at %.3f ns, clock %.3f ns from %s, offset %.3f ns" \
      [$inst getName] $reference $arrival [$tap getName] $offset]
    if {abs($offset + $sram_clock_advance) > 0.15} {
      error [format "cts: %s clock leads its read registers by %.3f ns" [$inst getName] [expr {-$offset}]]
    }
  }
  set sram_pins [concat $sram_pins $group_pins]
}

# every other clock takes the trunk clock's latency at the registers where the two meet
# as its insertion target, made up with buffers between its port and its tree
proc crossing_clock_pins {from to} {
  set pins {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[get_property $start is_register_clock]} {
      dict set pins $from [get_full_name $start] 1
    }
    set register [get_property [get_pins -quiet [get_full_name $end]] full_name]
    set clock_pin [get_pins -quiet "[file dirname $register]/CLK"]
    if {$clock_pin ne "" && [get_property $clock_pin is_register_clock]} {
      dict set pins $to [get_full_name $clock_pin] 1
    }
  }
  return $pins
}

set latency_report [open $flow_dir/reports/6_cts.latency.rpt w]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  if {$name eq $trunk_clock} {
    continue
  }
  set own {}
  set trunk {}
  foreach {from to} [list $name $trunk_clock $trunk_clock $name] {
    set pins [crossing_clock_pins $from $to]
    if {[dict exists $pins $name]} {
      set own [concat $own [dict keys [dict get $pins $name]]]
    }
    if {[dict exists $pins $trunk_clock]} {
      set trunk [concat $trunk [dict keys [dict get $pins $trunk_clock]]]
    }
  }
  if {[llength $own] == 0 || [llength $trunk] == 0} {
    puts $latency_report "$name: no paths to or from $trunk_clock"
    continue
  }
  set own [lsort -unique $own]
  set target [mean [lmap pin [lsort -unique $trunk] {late_arrival $pin}]]
  set port_net [[$block findBTerm $name] getNet]
  set port_box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set pad_x [expr {min(max([um [$port_box xCenter]], [um [$core xMin]]), [um [$core xMax]])}]
  set pad_y [expr {min(max([um [$port_box yCenter]], [um [$core yMin]]), [um [$core yMax]])}]
  set pads 0
  while {1} {
    estimate_parasitics -placement
    set arrival [mean [lmap pin $own {late_arrival $pin}]]
    if {$arrival >= $target - 0.05 || $pads >= 24} {
      break
    }
    set pad_name "${name}_pad$pads"
    set pad [insert_buffer -buffer_cell $clock_pad_buffer -net [$port_net getName] \
      -buffer_name $pad_name -net_name $pad_name -location [list $pad_x $pad_y]]
    [[[$block findInst [$pad getName]] getFirstOutput] getNet] setSigType CLOCK
    incr pads
  }
  set line [format "%s: %d crossing registers at %.3f ns, %d of %s at %.3f ns, %d buffers at the root" \
    $name [llength $own] $arrival [llength [lsort -unique $trunk]] $trunk_clock $target $pads]
  puts $latency_report $line
  puts "cts: $line"
}
close $latency_report

# the cells on the trunk port's net stand in the core straight in from its pin, so that the
# net leaves the pin on the trunk layer and needs no jog along the die's edge, where the
# router keeps to the pin's width
set port [$block findBTerm $trunk_clock]
set port_box [$port getBBox]
set core [$block getCoreArea]
set port_x [expr {min(max([$port_box xCenter], [$core xMin]), [$core xMax])}]
set port_y [expr {min(max([$port_box yCenter], [$core yMin]), [$core yMax])}]
foreach iterm [[$port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [tree_cell [$inst getMaster]]} {
    set pin_box [$iterm getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $port_x - [$pin_box xCenter]}] [expr {$y + $port_y - [$pin_box yCenter]}]
    puts "cts: [$inst getName] moved to the $trunk_clock pin"
  }
}
detailed_placement

# trunk nets whose pins share a routing cell get no route on the trunk layers, so their
# cells are drawn together until the net is a pin stub. the tree is then held in place
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [um [$box xCenter]]
    lappend ys [um [$box yCenter]]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc local_trunks {} {
  set nets {}
  foreach net [trunk_nets] {
    set span [pin_span $net]
    if {[llength [$net getBTerms]] == 0 && $span > $::trunk_stub_span && $span <= $::trunk_local_span} {
      lappend nets $net
    }
  }
  return $nets
}

set drawn 0
for {set pass 0} {$pass < 3} {incr pass} {
  set nets [local_trunks]
  if {[llength $nets] == 0} {
    break
  }
  foreach net $nets {
    set fixed {}
    set movable {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "FIRM"} {
        lappend fixed $inst
      } else {
        lappend movable $inst
      }
    }
    set anchors [expr {[llength $fixed] > 0 ? $fixed : $movable}]
    set x [mean [lmap inst $anchors {lindex [$inst getLocation] 0}]]
    set y [mean [lmap inst $anchors {lindex [$inst getLocation] 1}]]
    foreach inst $movable {
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
    incr drawn
  }
  detailed_placement
}
detailed_placement
set still [llength [local_trunks]]
puts "cts: $drawn local trunk nets drawn together, $still still wider than $trunk_stub_span um"
foreach inst [$block getInsts] {
  if {[clock_cell [$inst getMaster]] && [[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK"} {
    $inst setPlacementStatus FIRM
  }
}

# repairs: setup in functional mode, hold with the shift paths too and a margin into the banks,
# whose hold times differ most between the corners
set test_ports [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis $test_ports
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin}] [get_pins $sram_pins]
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold [get_pins $sram_pins]
detailed_placement
check_placement -verbose

# trunk rule on every net that feeds a clock buffer or gate
set trunk [trunk_nets]
foreach net $trunk {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
hook_net_layers [lindex $trunk_layers 0] [lindex $trunk_layers end] \
  [get_nets [lmap net $trunk {$net getName}]]
puts "cts: $trunk_rule on [llength $trunk] trunk nets"

# reports at the slow corner
estimate_parasitics -placement
set rpt $flow_dir/reports/6_cts
report_cts -out_file $rpt.tree.rpt
set tree_report [open $rpt.tree.rpt a]
puts $tree_report "trunk nets, $trunk_rule:"
foreach net $trunk {
  puts $tree_report "  [$net getName]"
}
close $tree_report
report_clock_latency -digits 3 >> $rpt.tree.rpt
report_clock_skew -digits 3 >> $rpt.tree.rpt

# offsets of the bank clocks against their read registers and all registers
set register_arrivals {}
foreach net [clock_nets] {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![clock_cell $master]} {
      lappend register_arrivals [late_arrival [$iterm getName]]
    }
  }
}
set register_mean [mean $register_arrivals]
puts $sram_report [format "registers: %d, late arrival %.3f to %.3f ns, mean %.3f ns" \
  [llength $register_arrivals] [tcl::mathfunc::min {*}$register_arrivals] \
  [tcl::mathfunc::max {*}$register_arrivals] $register_mean]
foreach pin $sram_pins {
  puts $sram_report [format "%-55s %.3f ns, %.3f ns against the mean" $pin [late_arrival $pin] \
    [expr {[late_arrival $pin] - $register_mean}]]
}
close $sram_report

# slew at every pin of the clock network
set slew_report [open $rpt.clock_slew.rpt w]
set worst 0.0
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $clock_max_transition} {
      puts $slew_report [format "%-60s %.3f ns over %.3f" [$iterm getName] $slew $clock_max_transition]
      incr over
    }
  }
}
puts $slew_report [format "clock pins over %.3f ns: %d, worst %.3f ns" $clock_max_transition $over $worst]
close $slew_report
puts [format "cts: worst clock slew %.3f ns, %d pins over %.3f ns" $worst $over $clock_max_transition]

set_case_analysis 0 $test_ports
report_worst_slack -max -digits 3 > $rpt.timing.rpt
report_tns -digits 3 >> $rpt.timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $rpt.timing.rpt
unset_case_analysis $test_ports
report_worst_slack -min -digits 3 >> $rpt.timing.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $rpt.timing.rpt
report_check_types -max_slew -max_fanout -max_capacitance -violators > $rpt.electrical.rpt
report_design_area

flow_save 6_cts
if {$over > 0} {
  error "cts: $over clock pins over the $clock_max_transition ns slew limit"
}

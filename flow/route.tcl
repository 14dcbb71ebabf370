source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

source [file join $flow_root clock_nets.tcl]

proc check_trunk {} {
  set nets [trunk_nets]
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $::trunk_rule} {
      error "route: trunk net [$net getName] lacks $::trunk_rule"
    }
  }
  puts "route: [llength $nets] trunk nets under $::trunk_rule"
}

proc report_timing {rpt} {
  set test_ports [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_ports
  report_worst_slack -max -digits 3 > $rpt
  report_tns -digits 3 >> $rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $rpt
  report_checks -path_delay max -group_path_count 50 -format end >> $rpt
  puts "route: functional mode"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  unset_case_analysis $test_ports
  report_worst_slack -min -digits 3 >> $rpt
  report_tns -min -digits 3 >> $rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $rpt
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

set longlife_dir [file join [file dirname [file dirname $::env(FLOW_SDC)]] build longlife]

switch $::env(FLOW_STEP) {
  global {
    flow_open 6_cts
    source [file join $longlife_dir trunk_rule.tcl]
    set_dont_use $dont_use_cells
    check_trunk

    # the top's antenna check reads a partition as its abstract and misses the partition's
    # own wire behind each pin, so a diode stands beside each input pin of a partition and
    # beside each gate that a partition drives. clock pins are left out, since their
    # buffers stand at the pin
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $antenna_cell]
    set diodes 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] || [$master getName] eq $sram_master} {
        continue
      }
      set box [$inst getBBox]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        set places {}
        if {[$iterm isInputSignal]} {
          set pin [$iterm getBBox]
          set y [expr {[$pin yMin] <= [$box yMin] ? [$box yMin] - [dbu 4.0] : [$box yMax] + [dbu 1.0]}]
          lappend places [list [$pin xMin] $y]
        } elseif {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
              lappend places [[$load getInst] getLocation]
            }
          }
        }
        foreach place $places {
          set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
          $diode setLocation {*}$place
          $diode setPlacementStatus PLACED
          [$diode findITerm A] connect $net
          incr diodes
        }
      }
    }
    if {$diodes > 0} {
      global_connect
      detailed_placement
      check_placement -verbose
      puts "route: $diodes diodes at the partitions' pins and loads"
    }

    set keepouts [bank_keepouts]
    foreach keepout $keepouts {
      odb::dbObstruction_create $block {*}$keepout
    }
    puts "route: [llength $keepouts] keep-outs at the banks' supply pin ends on the trunk layers"

    # overflow stops the flow here, before detailed routing
    set_routing_layers -signal $signal_layers -clock "[lindex $trunk_layers 0]-[lindex $trunk_layers end]"
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    set rpt $flow_dir/reports/7_1_groute
    global_route -congestion_report_file $rpt.congestion.rpt -congestion_iterations $congestion_iterations \
      -verbose -allow_congestion
    set report [open $rpt.congestion.rpt r]
    set overflow [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "route: $overflow congested gcells"
    if {$overflow > $overflow_limit} {
      error "route: global route leaves $overflow congested gcells, see $rpt.congestion.rpt"
    }

    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    check_placement -verbose
    check_antennas -report_file $rpt.antenna.rpt

    estimate_parasitics -global_routing
    report_timing $rpt.timing.rpt
    report_check_types -max_slew -max_fanout -max_capacitance -violators > $rpt.electrical.rpt
    flow_save 7_1_groute
  }
  detailed {
    flow_open 7_1_groute
    set rpt $flow_dir/reports/7_2_route
    detailed_route -output_drc $rpt.drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] end] -or_seed $route_seed -verbose 1
    set antennas [check_antennas -report_file $rpt.antenna.rpt]
    flow_save 7_2_route

    set markers 0
    foreach marker_category [[ord::get_db_block] getMarkerCategories] {
      if {[$marker_category getName] eq "DRC"} {
        incr markers [$marker_category getMarkerCount]
      }
    }
    puts "route: $markers router violations, $antennas antenna violations"
    if {$markers > 0} {
      error "route: $markers violations left by the router, see $rpt.drc.rpt"
    }
  }
  default {
    error "route: FLOW_STEP is global or detailed"
  }
}

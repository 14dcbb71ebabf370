source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

set longlife_dir [file join [file dirname [file dirname $::env(FLOW_SDC)]] build longlife]
set rpt $flow_dir/reports/8_final

source [file join $flow_root clock_nets.tcl]

proc add_length {name layer length} {
  upvar $name lengths
  if {![dict exists $lengths $layer]} {
    dict set lengths $layer 0.0
  }
  dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
}

# every trunk wire by layer, width and length. off the trunk layers only pin stubs
# under the limit may lie, and on them the rule's width
proc report_trunk {file} {
  set report [open $file w]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set faults 0
  set totals [dict create]
  set nets [trunk_nets]
  foreach net $nets {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $::trunk_rule} {
      puts $report "$name FAIL no $::trunk_rule"
      incr faults
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $report "$name FAIL not routed"
      incr faults
      continue
    }
    set lengths [dict create]
    set longest_stub 0.0
    set narrow 0.0
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set dx [um [expr {[$shape xMax] - [$shape xMin]}]]
      set dy [um [expr {[$shape yMax] - [$shape yMin]}]]
      set width [expr {min($dx, $dy)}]
      set length [expr {max($dx, $dy)}]
      add_length lengths $layer $length
      add_length totals $layer $length
      if {[lsearch -exact $::trunk_layers $layer] < 0} {
        set longest_stub [expr {max($longest_stub, $length)}]
      } elseif {$width < [dict get $::trunk_width $layer] - 1e-6} {
        set narrow [expr {$narrow + $length}]
      }
    }
    set verdict ok
    if {$longest_stub >= $::trunk_stub_limit} {
      set verdict FAIL
      incr faults
    }
    set layers [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ", "]
    puts $report [format "%-55s %s, longest stub %.1f um, narrow taper %.1f um %s" $name $layers \
      $longest_stub $narrow $verdict]
  }
  set layers [join [lmap {layer length} $totals {format "%s %.0f um" $layer $length}] ", "]
  puts $report "trunk: [llength $nets] nets, $layers, $faults faults"
  close $report
  puts "finish: trunk [llength $nets] nets, $layers, $faults faults"
  return $faults
}

# liberty of one corner, the block's views beside it
proc read_corner {corner} {
  lassign [dict get $::corner_liberty $corner] cells sram
  read_liberty $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty $::kit/sg13g2_sram/lib/${::sram_master}_$sram.lib
  # the block's views carry the kit's corner names
  set slow_cells [lindex [dict get $::corner_liberty slow] 0]
  foreach lib $::block_libs(slow) {
    set view [string map [list _$slow_cells.lib _$cells.lib] $lib]
    if {$corner ne "slow" && $view eq $lib} {
      error "finish: no $corner view beside $lib"
    }
    read_liberty $view
  }
}

# worst slack at register and macro endpoints and at output ports apart: the two timers count
# an output budget from its reference register's clock differently, so the read-back holds
# each side to its own tolerance. every path group lists one path more than there are
# output ports, so each group's worst endpoint that is not a port is among them
proc worst_by_endpoint {delay} {
  set outputs {}
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
  }
  set registers ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count [expr {[dict size $outputs] + 1}] \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![dict exists $outputs [get_full_name [get_property $path endpoint]]] && ($registers eq "" || $slack < $registers)} {
      set registers $slack
    }
  }
  set ports ""
  foreach path [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$ports eq "" || $slack < $ports} {
      set ports $slack
    }
  }
  if {$registers eq "" || $ports eq ""} {
    error "finish: no $delay paths to registers or to output ports"
  }
  return [list $registers $ports]
}

switch $::env(FLOW_STEP) {
  final {
    set stage 7_4_trunk
    if {[info exists ::env(FLOW_FINISH_FROM)]} {
      set stage $::env(FLOW_FINISH_FROM)
    }
    flow_open $stage
    set block [ord::get_db_block]
    source [file join $longlife_dir trunk_rule.tcl]

    # plain fill cells, no decap, which breaks the kit's M1.b
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    set antennas [check_antennas -report_file $rpt.antenna.rpt]
    drt::check_drc -output_file $rpt.drc.rpt
    set markers 0
    foreach marker_category [$block getMarkerCategories] {
      if {[$marker_category getName] eq "DRC"} {
        incr markers [$marker_category getMarkerCount]
      }
    }
    set trunk_faults [report_trunk $rpt.trunk.rpt]
    report_design_area
    flow_save 8_final

    # parasitics after the save, since extraction drops the router's patches
    source [file join $flow_root extraction.tcl]
    extract_corners $flow_dir/8_final

    # stream: the cells' and banks' layouts, and the blocks', merged into the routed design
    set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
    set gds_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$sram_master.gds]
    foreach lef $block_lefs {
      set block_name [file rootname [file tail $lef]]
      lappend gds_files [file join [file dirname [file dirname $lef]] $block_name.gds]
    }
    set lef_files [concat [list $tech_lef $cell_lef $sram_lef] $block_lefs]
    set script [open $flow_dir/stream.py w]
    puts $script {import re
import pya

tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = map_file
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the cells' own layouts replace their abstracts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not re.match(allow_empty, layout.cell(index).name)]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)))

# pins on the kit's pin datatype; pin shapes read as datatype 16 get a copy on 20
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype == 16:
        target = layout.layer(info.layer, 20)
        for index in [top.cell_index()] + list(top.called_cells()):
            layout.cell(index).shapes(target).insert(layout.cell(index).shapes(layout.layer(info)))
        print("stream: pins of layer %d copied from datatype 16 to 20" % info.layer)
# no time stamps, so that the same layout streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("stream: %s with %d cells" % (gds_file, len(list(top.called_cells())) + 1))
}
    close $script
    exec klayout -zz -r $flow_dir/stream.py \
      -rd technology=$platform/sg13g2.lyt -rd map_file=$platform/sg13g2.map \
      -rd lef_files=[join $lef_files " "] -rd gds_files=[join $gds_files " "] \
      -rd def_file=$flow_dir/8_final.def -rd gds_file=$flow_dir/$flow_level.gds \
      -rd allow_empty=$gds_allow_empty >@ stdout 2>@ stderr

    # trunk faults are left to the layout checks, which judge the saved database
    puts "finish: $markers router violations, $antennas antenna violations, $trunk_faults trunk faults"
    if {$markers > 0 || $antennas > 0} {
      error "finish: $markers router violations, $antennas antennas"
    }
  }
  report {
    # one corner a session, as sign-off times it
    set corner $::env(FLOW_CORNER)
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    foreach lef $block_lefs {
      read_lef $lef
    }
    read_corner $corner
    read_db $flow_dir/8_final.odb
    # the corner's own parasitics ahead of the constraints, as the sign-off timing reads them
    source [file join $flow_root extraction.tcl]
    set spef [corner_spef $flow_dir/8_final $corner]
    check_corner_spef $spef $corner
    read_spef $spef
    set rc_corner $corner
    flow_read_constraints
    set block [ord::get_db_block]
    set test_ports [get_ports {scan_en test_mode}]
    set out $rpt.$corner

    set_case_analysis 0 $test_ports
    report_worst_slack -max -digits 3 > $out.timing.rpt
    report_tns -digits 3 >> $out.timing.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out.timing.rpt
    report_checks -path_delay max -group_path_count 100 -format end >> $out.timing.rpt
    set setup [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    lassign [worst_by_endpoint max] setup_registers setup_ports
    unset_case_analysis $test_ports
    report_worst_slack -min -digits 3 >> $out.timing.rpt
    report_tns -min -digits 3 >> $out.timing.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $out.timing.rpt
    report_checks -path_delay min -group_path_count 100 -format end >> $out.timing.rpt
    set hold [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    lassign [worst_by_endpoint min] hold_registers hold_ports
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt
    report_clock_latency -digits 3 > $out.clock.rpt
    report_clock_skew -digits 3 >> $out.clock.rpt
    report_clock_skew -hold -digits 3 >> $out.clock.rpt

    # slew at every pin of the clock network; registers and gates against the banks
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
          puts "finish: clock pin [$iterm getName] at $slew ns"
          incr over
        }
      }
    }
    set sinks {}
    set sink_worst 0.0
    set sink_over 0
    set gates {}
    set bank_pins {}
    set block_pins {}
    foreach net [clock_nets] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
        if {[$master getName] eq $sram_master} {
          lappend bank_pins [$iterm getName]
        } elseif {[$master isBlock]} {
          lappend block_pins [$iterm getName]
        } elseif {[string match $clock_gate_pattern [$master getName]]} {
          lappend gates $arrival
        } elseif {![clock_cell $master]} {
          lappend sinks $arrival
          set slew [get_property [get_pins [$iterm getName]] slew_max]
          set sink_worst [expr {max($sink_worst, $slew)}]
          if {$corner eq "typ" && $slew > $clock_pin_transition_typ} {
            puts "finish: register clock pin [$iterm getName] at $slew ns"
            incr sink_over
          }
        }
      }
    }
    set clock_report [open $out.clock.rpt a]
    puts $clock_report [format "clock pins: worst slew %.3f ns, %d over %.3f ns" $worst $over $clock_max_transition]
    puts $clock_report [format "register clock pins: worst slew %.3f ns, %d over %.3f ns at the typical corner" \
      $sink_worst $sink_over $clock_pin_transition_typ]
    set low [tcl::mathfunc::min {*}$sinks]
    set high [tcl::mathfunc::max {*}$sinks]
    set middle [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
    puts $clock_report [format "registers: %d, late arrival %.3f to %.3f ns, mean %.3f ns" \
      [llength $sinks] $low $high $middle]
    if {[llength $gates] > 0} {
      puts $clock_report [format "clock gates: %d, late arrival %.3f to %.3f ns" [llength $gates] \
        [tcl::mathfunc::min {*}$gates] [tcl::mathfunc::max {*}$gates]]
    }
    foreach pin [concat $block_pins $bank_pins] {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      puts $clock_report [format "%-55s %.3f ns, %.3f ns against the mean" $pin $arrival \
        [expr {$arrival - $middle}]]
    }
    close $clock_report

    set line [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f), clock slew %.3f ns, register clock pins %.3f ns, register arrivals %.3f to %.3f ns" \
      $corner $setup $setup_tns $hold $hold_tns $worst $sink_worst $low $high]
    set summary [open $out.summary.rpt w]
    puts $summary $line
    puts $summary [format "split in ns: registers setup %.3f hold %.3f, output ports setup %.3f hold %.3f" \
      $setup_registers $hold_registers $setup_ports $hold_ports]
    close $summary
    puts "finish: $line"
    if {$over > 0} {
      error "finish: $over clock pins over the $clock_max_transition ns slew limit at $corner"
    }
    if {$sink_over > 0} {
      error "finish: $sink_over register clock pins over $clock_pin_transition_typ ns at the typical corner"
    }
  }
  default {
    error "finish: FLOW_STEP is final or report"
  }
}

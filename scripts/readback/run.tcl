set here [file dirname [file normalize [info script]]]
set failures 0

proc miss {message} {
  global failures
  puts "MISS $message"
  incr failures
}

proc fail {message} {
  puts "readback: $message"
  puts "READBACK FAIL"
  exit 1
}

# options
set options [dict create -blocks "" -partition-gds ""]
foreach {key value} $argv {
  if {$key ni {-level -views -reference -odb -supply-layer -blocks -partition-gds -map -sta -pnr -python -work}} {
    fail "unknown option $key"
  }
  dict set options $key $value
}
foreach key {-level -views -reference -odb -supply-layer -map -sta -pnr -python -work} {
  if {![dict exists $options $key] || [dict get $options $key] eq ""} {
    fail "option $key is missing; run.tcl -level NAME -views DIR -reference DIR -odb FILE -supply-layer LAYER\
      -map FILE -sta COMMAND -pnr COMMAND -python COMMAND -work DIR \[-blocks DIRS -partition-gds FILES\]"
  }
}
set level [dict get $options -level]
set views [dict get $options -views]
set reference [dict get $options -reference]
set odb [dict get $options -odb]
set work [dict get $options -work]
file mkdir $work
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# slack of the read-back against the flow's own final report. the hand-off constraints
# count every port budget from one register picked with the extracted wires at all three
# corners, where the flow's report picks one at each corner before it reads its
# parasitics; that moves the port paths by up to 20 ps (the partition's hit_drop input
# holds by 0.187 ns in the flow and 0.207 ns on the same timer with the hand-off views).
# the read-back's own timer reads such port paths up to 6 ps apart from the layout's
set tolerance 0.030

# corners: the kit's liberty of the cells and banks (the banks have no -40 C view), and
# the scale on capacitance of the sign-off timing's extraction corner
set corners {
  slow_1p08V_125C {cells sg13g2_stdcell_slow_1p08V_125C sram RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C
    flow slow extraction 1.12}
  typ_1p20V_25C {cells sg13g2_stdcell_typ_1p20V_25C sram RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C
    flow typ extraction 1}
  fast_1p32V_m40C {cells sg13g2_stdcell_fast_1p32V_m40C sram RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C
    flow fast extraction 0.88}
}
set timed_corners {slow_1p08V_125C fast_1p32V_m40C}
set nominal typ_1p20V_25C
set modes {func shift}

proc view {suffix} {
  return [file join $::views $::level$suffix]
}

set inputs [list [view .v] [view _pg.v] [view .lef] [view .gds] $odb [dict get $options -map]]
foreach corner [dict keys $corners] {
  lappend inputs [view _$corner.lib] [view _$corner.spef]
}
foreach mode $modes {
  lappend inputs [view _$mode.sdc]
}
foreach block [dict get $options -blocks] {
  foreach corner [dict keys $corners] {
    lappend inputs [file join $block [file tail $block]_$corner.lib]
  }
}
foreach input [concat $inputs [dict get $options -partition-gds]] {
  if {![file isfile $input] || [file size $input] == 0} {
    fail "missing or empty input $input"
  }
}

# the flow's own figures, which must come from this database
set flow_figures {}
foreach corner $timed_corners {
  set summary [file join $reference 8_final.[dict get $corners $corner flow].summary.rpt]
  if {![file isfile $summary] || [file mtime $summary] < [file mtime $odb]} {
    fail "$summary is missing or older than $odb: make report-$level"
  }
  set channel [open $summary r]
  set line [gets $channel]
  close $channel
  if {![regexp {setup (-?[0-9.]+) ns .*, hold (-?[0-9.]+) ns} $line -> setup hold]} {
    fail "$summary can't be read: $line"
  }
  dict set flow_figures $corner [list setup $setup hold $hold]
}

# constraints that stand alone: only timing commands, every value written out, no file,
# variable or expression
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_load set_driving_cell set_input_transition set_case_analysis set_timing_derate
  set_max_transition set_max_capacitance set_max_fanout set_max_delay set_min_delay
  set_false_path set_multicycle_path set_disable_timing group_path
  get_ports get_pins get_clocks get_cells get_nets list
}
foreach mode $modes {
  set path [view _$mode.sdc]
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set sandbox [interp create]
  foreach command [$sandbox eval {info commands}] {
    if {$command ne "rename"} {
      $sandbox eval [list rename $command {}]
    }
  }
  $sandbox eval {rename rename {}}
  foreach command $sdc_commands {
    interp alias $sandbox $command {} apply {{counts_name command args} {
      upvar #0 $counts_name counts
      dict incr counts $command
      return ""
    }} ::sdc_counts $command
  }
  set ::sdc_counts {}
  if {[catch {$sandbox eval $text} result]} {
    miss "$path does not stand alone: $result"
  } else {
    set total 0
    dict for {command count} $::sdc_counts {
      if {![regexp {^(get_|list$)} $command]} {
        incr total $count
      }
    }
    foreach command {set_input_delay set_output_delay} {
      dict incr ::sdc_counts $command 0
    }
    puts "ok   $path stands alone: $total commands, [dict get $::sdc_counts set_input_delay] input and\
      [dict get $::sdc_counts set_output_delay] output delays"
  }
  interp delete $sandbox
}

# parasitics: one nominal extraction, each corner's file at its extraction corner's scale
proc spef_parts {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp {^(.*?\n)\*NAME_MAP\n} $text -> head]} {
    return {}
  }
  return [list $head [string range $text [string length $head] end]]
}
lassign [spef_parts [view _$nominal.spef]] nominal_head nominal_body
if {$nominal_body eq ""} {
  fail "[view _$nominal.spef] has no name map"
}
foreach corner [dict keys $corners] {
  set path [view _$corner.spef]
  lassign [spef_parts $path] head body
  set scale [dict get $corners $corner extraction]
  if {![regexp "\n\\*DESIGN \"$level\"\n" $head]} {
    miss "$path is not the parasitics of $level"
  } elseif {![regexp {\n\*C_UNIT ([0-9.]+) PF\n} $head -> unit] || abs($unit - $scale) > 1e-9} {
    miss "$path reads capacitance at [expr {[info exists unit] ? $unit : {no}}] pF a unit, the $corner\
      extraction corner at $scale"
  } elseif {$body ne $nominal_body} {
    miss "$path holds other parasitics than the nominal extraction [view _$nominal.spef]"
  } else {
    puts "ok   $path: the nominal extraction at $scale of its capacitance"
  }
  unset -nocomplain unit
}

# timing sessions
proc liberty {corner} {
  set files [list $::kit/sg13g2_stdcell/lib/[dict get $::corners $corner cells].lib \
    $::kit/sg13g2_sram/lib/[dict get $::corners $corner sram].lib]
  foreach block [dict get $::options -blocks] {
    lappend files [file join $block [file tail $block]_$corner.lib]
  }
  return $files
}

proc time_views {name corner mode spef hold_free} {
  set figures [file join $::work $name.figures]
  set log [file join $::work $name.log]
  file delete $figures
  set environment [list READBACK_LEVEL=$::level READBACK_CORNER=$corner READBACK_FIGURES=$figures \
    READBACK_LIBERTY=[liberty $corner] READBACK_NETLIST=[view .v] READBACK_SDC=[view _$mode.sdc] \
    READBACK_SPEF=$spef READBACK_HOLD_FREE=$hold_free]
  set status [catch {exec env {*}$environment {*}$::sta_command [file join $::here timing.tcl] > $log 2>@1}]
  if {![file isfile $figures]} {
    miss "$name: the timing session stopped, see $log"
    return {}
  }
  set channel [open $figures r]
  set result [read $channel]
  close $channel
  if {$status} {
    miss "$name: the timing session ended with an error, see $log"
  }
  if {[dict get $result gaps] ne ""} {
    set warnings [regexp -all -inline -line {^Warning: .*$} [dict get $result gaps]]
    if {[llength $warnings] == 0} {
      set warnings [list [dict get $result gaps]]
    }
    miss "$name: the constraints leave gaps: [join $warnings { }]"
  }
  if {[dict get $result unannotated] != 0} {
    miss "$name: [dict get $result unannotated] nets with loads have no parasitics"
  }
  return $result
}
set sta_command [dict get $options -sta]

set rows {}
foreach corner $timed_corners {
  # the flow's own figures: nominal extraction at every corner, functional setup, and
  # hold with the test pins free
  set name reproduce_$corner
  set result [time_views $name $corner func [view _$nominal.spef] 1]
  if {[llength $result]} {
    foreach {figure key} {setup setup hold hold_free} {
      set flow [dict get $flow_figures $corner $figure]
      set read [dict get $result $key]
      set difference [expr {$read - $flow}]
      if {abs($difference) > $tolerance} {
        miss [format "%s %s: %.3f ns read back, %.3f ns in the flow's report, %+.3f ns over the %.3f ns allowed" \
          $corner $figure $read $flow $difference $tolerance]
      }
      lappend rows [list $corner $nominal func $figure $read $flow $difference]
    }
  }

  # the views as delivered: each corner's own parasitics, in each mode
  foreach mode $modes {
    set result [time_views ${mode}_$corner $corner $mode [view _$corner.spef] 0]
    if {[llength $result]} {
      lappend rows [list $corner $corner $mode setup [dict get $result setup] "" ""]
      lappend rows [list $corner $corner $mode hold [dict get $result hold] "" ""]
    }
  }
}

# abstract, timing models and stream
set facts [file join $work $level.facts]
set models {}
foreach corner [dict keys $corners] {
  dict set models $corner [view _$corner.lib]
}

# the findings of a session in another tool; one that failed with none printed is a miss too
proc echo_findings {log failed what} {
  set channel [open $log r]
  set found 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^ok } $line]} {
      puts $line
    } elseif {[regexp {^MISS (.*)$} $line -> message]} {
      miss $message
      incr found
    }
  }
  close $channel
  if {$failed && $found == 0} {
    miss "$what stopped, see $log"
  }
}

set log [file join $work layout.log]
set environment [list READBACK_LEVEL=$level READBACK_ODB=$odb READBACK_LEF=[view .lef] READBACK_FACTS=$facts \
  READBACK_SUPPLY_LAYER=[dict get $options -supply-layer] READBACK_MODELS=$models]
set failed [catch {exec env {*}$environment {*}[dict get $options -pnr] [file join $here layout.tcl] > $log 2>@1}]
echo_findings $log $failed "layout read-back"
set log [file join $work stream.log]
set failed [catch {exec {*}[dict get $options -python] [file join $here gds.py] $level [view .gds] $facts \
  [dict get $options -map] {*}[dict get $options -partition-gds] > $log 2>@1}]
echo_findings $log $failed "stream read-back"

# netlists: every cell of the database, the fill cells only in the one with supplies, and
# there every cell on both supplies
proc netlist_cells {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set cells 0
  set supplied 0
  foreach statement [split $text ";"] {
    if {[regexp {^\s*(module|input|output|inout|wire|assign|endmodule)\M} $statement]} {
      continue
    }
    if {[regexp {^\s*\S+\s+\S+\s*\(} $statement]} {
      incr cells
      if {[regexp {\(VDD\)} $statement] && [regexp {\(VSS\)} $statement]} {
        incr supplied
      }
    }
  }
  return [list $cells $supplied]
}
set instances ""
if {[file isfile $facts]} {
  set channel [open $facts r]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "instances"} {
      set instances [lrange $line 1 2]
    }
  }
  close $channel
}
if {[llength $instances] != 2} {
  miss "the layout read-back wrote no instance count into $facts"
} else {
  lassign $instances total fill
  lassign [netlist_cells [view .v]] cells supplied
  if {$cells != $total - $fill} {
    miss "[view .v] has $cells cells, the database [expr {$total - $fill}] without its $fill fill cells"
  } else {
    puts "ok   [view .v]: $cells cells, the database's without fill"
  }
  lassign [netlist_cells [view _pg.v]] cells supplied
  if {$cells != $total || $supplied != $total} {
    miss "[view _pg.v] has $cells cells, $supplied of them on VDD and VSS, the database $total"
  } else {
    puts "ok   [view _pg.v]: $cells cells, every one on VDD and VSS"
  }
}

# figures
set report [open [file join $work readback.rpt] w]
set header [format "%-16s %-16s %-6s %-6s %9s %9s %9s" corner parasitics mode check "read" flow difference]
puts $header
puts $report $header
foreach row $rows {
  lassign $row corner parasitics mode check read flow difference
  if {$flow ne ""} {
    set flow [format %.3f $flow]
    set difference [format %+.3f $difference]
  }
  set line [format "%-16s %-16s %-6s %-6s %9.3f %9s %9s" $corner $parasitics $mode $check $read $flow $difference]
  puts $line
  puts $report $line
}
close $report

if {$failures > 0} {
  puts "READBACK FAIL $level: $failures misses"
  exit 1
}
puts "READBACK PASS $level"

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
set options [dict create -blocks "" -partition-gds "" -boundary 0]
foreach {key value} $argv {
  if {$key ni {-level -views -reference -odb -supply-layer -blocks -partition-gds -boundary -map -sta -pnr -python -work}} {
    fail "unknown option $key"
  }
  dict set options $key $value
}
foreach key {-level -views -reference -odb -supply-layer -map -sta -pnr -python -work} {
  if {![dict exists $options $key] || [dict get $options $key] eq ""} {
    fail "option $key is missing; run.tcl -level NAME -views DIR -reference DIR -odb FILE -supply-layer LAYER\
      -map FILE -sta COMMAND -pnr COMMAND -python COMMAND -work DIR \[-blocks DIRS -partition-gds FILES -boundary 0|1\]"
  }
}
set level [dict get $options -level]
set views [dict get $options -views]
set reference [dict get $options -reference]
set odb [dict get $options -odb]
set work [dict get $options -work]
file mkdir $work
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# worst slack at registers and macros, read back against the flow's own final report. both
# read the corner's own parasitics ahead of its own constraints and count the input budgets
# from the same register, so only the two timers' arithmetic remains: up to 3 ps on run R4's
# databases
set tolerance 0.005
# worst slack at output ports: the layout tool counts an output budget from the reference
# register's early clock arrival for setup and its late one for hold, with the common path's
# pessimism removed; this timer, the sign-off timing's, the other way round and without it.
# so this one reads more slack at an output port, by at most the spread of the reference
# register's late and early arrivals (0.202 ns against 0.123 ns at the worst port, run R5's
# partition at the typical corner). it may read no less than the flow, nor more than that
# the flow's endpoint lists give slack to 10 ps
set report_step 0.005
# the partition's timing model against its netlist on its own parasitics, port by port. the
# model's output arcs read up to 43 ps off the netlist at the slow corner (hold at the
# trip_data outputs), a model characterized on another corner's parasitics 120 ps and more
set boundary_tolerance 0.050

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
set timed_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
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
  foreach corner [dict keys $corners] {
    lappend inputs [view _${mode}_$corner.sdc]
  }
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
  set split [gets $channel]
  close $channel
  if {![regexp {setup (-?[0-9.]+) ns .*, hold (-?[0-9.]+) ns} $line -> setup hold]} {
    fail "$summary can't be read: $line"
  }
  if {![regexp {^split in ns: registers setup (-?[0-9.]+) hold (-?[0-9.]+), output ports setup (-?[0-9.]+) hold (-?[0-9.]+)$} \
      $split -> setup_registers hold_registers setup_ports hold_ports]} {
    fail "$summary gives no worst slack at registers and at output ports apart: $split"
  }
  dict set flow_figures $corner [list setup $setup hold $hold \
    setup_split [list $setup_registers $setup_ports] hold_split [list $hold_registers $hold_ports]]

  # the endpoint lists of the timing report: setup in the functional mode, hold with the
  # test pins free, as the summary's figures
  set path [file join $reference 8_final.[dict get $corners $corner flow].timing.rpt]
  if {![file isfile $path] || [file mtime $path] < [file mtime $odb]} {
    fail "$path is missing or older than $odb: make report-$level"
  }
  set channel [open $path r]
  set check ""
  set listed {setup {} hold {}}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(?:max|min)_delay/(setup|hold) group \S+$} $line -> check]} {
      continue
    }
    if {[regexp {^Startpoint:} $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^(\S+) \([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)\s*$} $line -> name slack]} {
      if {![dict exists $listed $check $name] || $slack < [dict get $listed $check $name]} {
        dict set listed $check $name $slack
      }
    }
  }
  close $channel
  foreach check {setup hold} {
    if {[dict size [dict get $listed $check]] == 0} {
      fail "$path lists no $check endpoints"
    }
  }
  dict set flow_figures $corner endpoints $listed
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
foreach path [lsearch -all -inline -glob $inputs *.sdc] {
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

proc file_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# parasitics: the final stage's own file of each corner, which is one nominal extraction
# at the corner's scale
proc spef_parts {path} {
  set text [file_text $path]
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
  } elseif {![file isfile [set own [file join [file dirname $odb] 8_final.[dict get $corners $corner flow].spef]]]} {
    miss "the final stage wrote no $own"
  } elseif {[file_text $own] ne [file_text $path]} {
    miss "$path is not the final stage's own $own"
  } else {
    puts "ok   $path: the final stage's own file, the nominal extraction at $scale of its capacitance"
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

proc time_views {name corner mode spef hold_free {endpoints ""}} {
  set figures [file join $::work $name.figures]
  set log [file join $::work $name.log]
  file delete $figures
  set environment [list READBACK_LEVEL=$::level READBACK_CORNER=$corner READBACK_FIGURES=$figures \
    READBACK_LIBERTY=[liberty $corner] READBACK_NETLIST=[view .v] READBACK_SDC=[view _${mode}_$corner.sdc] \
    READBACK_SPEF=$spef READBACK_HOLD_FREE=$hold_free READBACK_ENDPOINTS=$endpoints]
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

proc slack_text {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

set rows {}
foreach corner $timed_corners {
  set flow [dict get $flow_figures $corner]
  set endpoints [file join $work endpoints_$corner.txt]
  set channel [open $endpoints w]
  puts $channel [dict map {check listed} [dict get $flow endpoints] {dict keys $listed}]
  close $channel

  # each mode on the corner's own parasitics; the functional session also gives the flow's
  # figures, setup with the test pins at 0 and hold with them free
  foreach mode $modes {
    set functional [expr {$mode eq "func"}]
    set result [time_views ${mode}_$corner $corner $mode [view _$corner.spef] $functional \
      [expr {$functional ? $endpoints : ""}]]
    if {![llength $result]} {
      continue
    }
    lappend rows [list $corner $mode setup [dict get $result setup] "" ""]
    lappend rows [list $corner $mode hold [dict get $result hold] "" ""]
    if {!$functional} {
      continue
    }
    foreach {check key} {setup setup hold hold_free} {
      # the worst slack of all, shown; held apart at registers and at output ports below
      set figure [dict get $flow $check]
      set read [dict get $result $key]
      lappend rows [list $corner flow $check $read $figure [expr {$read - $figure}]]
      lassign [dict get $flow ${check}_split] flow_registers flow_ports
      lassign [dict get $result ${check}_split] read_registers read_ports
      set difference [expr {$read_registers - $flow_registers}]
      if {abs($difference) > $tolerance} {
        miss [format "%s %s at registers: %.3f ns read back, %.3f ns in the flow's report, %+.3f ns over the %.3f ns allowed" \
          $corner $check $read_registers $flow_registers $difference $tolerance]
      }
      lappend rows [list $corner registers $check $read_registers $flow_registers $difference]
      # at output ports this timer may read more slack than the layout tool's, never less
      set port_window [expr {[dict get $result reference_spread] + $tolerance}]
      set difference [expr {$read_ports - $flow_ports}]
      if {$difference < -$tolerance || $difference > $port_window} {
        miss [format "%s %s at output ports: %.3f ns read back, %.3f ns in the flow's report, %+.3f ns outside %+.3f to %+.3f ns (the reference register's clock spread)" \
          $corner $check $read_ports $flow_ports $difference -$tolerance $port_window]
      } else {
        puts [format "ok   %s %s at output ports: %+.3f ns from the flow's report, within %+.3f to %+.3f ns (the reference register's clock spread)" \
          $corner $check $difference -$tolerance $port_window]
      }
      lappend rows [list $corner outputs $check $read_ports $flow_ports $difference]

      # every endpoint that the flow's report lists must be found; their slacks are shown
      # against the report and not held, since the two timers count an output budget from
      # the reference register's clock differently (early with the common path's pessimism
      # removed in the layout tool's, late in this one), up to 0.130 ns at the typical corner
      set listed [dict get $flow endpoints $check]
      set worst ""
      set beyond 0
      foreach {name slack} [dict get $result ${check}_endpoints] {
        if {![string is double -strict $slack]} {
          miss "$corner $check: the read-back finds no endpoint $name of the flow's report"
          continue
        }
        set difference [expr {$slack - [dict get $listed $name]}]
        if {abs($difference) > $tolerance + $report_step} {
          incr beyond
        }
        if {$worst eq "" || abs($difference) > abs([lindex $worst 2])} {
          set worst [list $name $slack $difference]
        }
      }
      lassign $worst name slack difference
      puts [format "ok   %s %s: %d endpoints of the flow's report found, %d over %.3f ns from it, largest %+.3f ns at %s" \
        $corner $check [dict size $listed] $beyond [expr {$tolerance + $report_step}] $difference $name]
    }
  }
}

# the level's timing models against its own netlist and parasitics, port by port, under its
# functional constraints with each budget counted from the clock's edge at the port, since
# the model has no register to count from. the board's driving cell is left out, as the
# models are written without it, and so are commands that name inner pins
proc boundary_constraints {path corner} {
  set text [file_text $path]
  regsub -all {\\\n\s*} $text " " text
  set lines {}
  set dropped 0
  foreach line [split $text \n] {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {[regexp {^set_driving_cell } $line]} {
      continue
    }
    if {[regexp {get_(pins|cells|nets)} $line]} {
      incr dropped
      continue
    }
    lappend lines $line
  }
  set output [file join $::work boundary_$corner.sdc]
  set channel [open $output w]
  puts $channel [join $lines \n]
  close $channel
  return [list $output $dropped]
}

# a wrapper of the level's ports around one instance of its model
proc boundary_wrapper {netlist} {
  set channel [open $netlist r]
  set inside 0
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp "^\\s*module\\s+$::level\\M" $line]
    } elseif {[regexp {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+);} $line -> name]} {
      lappend declarations [string trim $line]
      lappend names $name
    } elseif {[regexp {^\s*(wire|endmodule|\S+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $channel
  if {[llength $names] == 0} {
    fail "$netlist declares no ports of a module $::level"
  }
  set output [file join $::work boundary_wrapper.v]
  set channel [open $output w]
  puts $channel "module ${::level}_boundary ([join $names {, }]);"
  foreach declaration $declarations {
    puts $channel "  $declaration"
  }
  puts $channel "  $::level model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $channel "endmodule"
  close $channel
  return $output
}

proc time_boundary {name corner libraries netlist top spef sdc} {
  set figures [file join $::work $name.figures]
  set log [file join $::work $name.log]
  file delete $figures
  set environment [list READBACK_LEVEL=$::level READBACK_CORNER=$corner READBACK_FIGURES=$figures \
    READBACK_LIBERTY=$libraries READBACK_NETLIST=$netlist READBACK_TOP=$top \
    READBACK_SDC=$sdc READBACK_SPEF=$spef]
  catch {exec env {*}$environment {*}$::sta_command [file join $::here boundary.tcl] > $log 2>@1}
  if {![file isfile $figures]} {
    miss "$name: the boundary session stopped, see $log"
    return {}
  }
  set result {}
  foreach line [split [string trim [file_text $figures]] \n] {
    lassign $line port setup hold
    dict set result $port [list $setup $hold]
  }
  return $result
}

set boundary_corners [expr {[dict get $options -boundary] ? [dict keys $corners] : {}}]
if {[llength $boundary_corners]} {
  set wrapper [boundary_wrapper [view .v]]
}
foreach corner $boundary_corners {
  lassign [boundary_constraints [view _func_$corner.sdc] $corner] sdc dropped
  set cells [lrange [liberty $corner] 0 1]
  set from_netlist [time_boundary boundary_netlist_$corner $corner [liberty $corner] [view .v] $level \
    [view _$corner.spef] $sdc]
  set from_model [time_boundary boundary_model_$corner $corner [concat $cells [list [view _$corner.lib]]] \
    $wrapper ${level}_boundary "" $sdc]
  if {![llength $from_netlist] || ![llength $from_model]} {
    continue
  }
  foreach {index check} {0 setup 1 hold} {
    set worst ""
    set beyond 0
    set compared 0
    dict for {port slacks} $from_netlist {
      set own [lindex $slacks $index]
      if {![dict exists $from_model $port]} {
        miss "$corner boundary: the model of $level has no port $port"
        continue
      }
      set modelled [lindex [dict get $from_model $port] $index]
      set timed [expr {[string is double -strict $own] && abs($own) < 1e20}]
      if {$timed != ([string is double -strict $modelled] && abs($modelled) < 1e20)} {
        miss "$corner boundary $check at $port: [slack_text $own] ns from the netlist, [slack_text $modelled] ns from the model"
        continue
      }
      if {!$timed} {
        continue
      }
      incr compared
      set difference [expr {$modelled - $own}]
      if {abs($difference) > $boundary_tolerance} {
        incr beyond
      }
      if {$worst eq "" || abs($difference) > abs([lindex $worst 3])} {
        set worst [list $port $modelled $own $difference]
      }
    }
    if {$compared == 0} {
      miss "$corner boundary $check: no port of $level is timed"
      continue
    }
    lassign $worst port modelled own difference
    set line [format "%s boundary %s: %d of %d ports of the model %s over %.3f ns from the netlist on its own\
      parasitics, worst %s at %.3f ns against %.3f ns (%+.3f ns)" $corner $check $beyond $compared \
      [file tail [view _$corner.lib]] $boundary_tolerance $port $modelled $own $difference]
    if {$beyond > 0} {
      miss $line
    } else {
      puts "ok   $line"
    }
    lappend rows [list $corner boundary $check $modelled $own $difference]
  }
}
if {[llength $boundary_corners]} {
  puts "ok   boundary constraints without the driving cells and $dropped commands that name inner pins, cells or nets"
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
set header [format "%-16s %-9s %-6s %9s %9s %9s" corner session check "read" reference difference]
puts $header
puts $report $header
foreach row $rows {
  lassign $row corner session check read figure difference
  if {$figure ne ""} {
    set figure [format %.3f $figure]
    set difference [format %+.3f $difference]
  }
  set line [format "%-16s %-9s %-6s %9s %9s %9s" $corner $session $check [slack_text $read] $figure $difference]
  puts $line
  puts $report $line
}
close $report

if {$failures > 0} {
  puts "READBACK FAIL $level: $failures misses"
  exit 1
}
puts "READBACK PASS $level"

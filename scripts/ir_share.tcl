set check "ir share"
set constraints constraints
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
  set constraints $::env(CHECK_CONSTRAINTS)
}
set partition sector_engine
set copies {u_engine0 u_engine1 u_engine2 u_engine3}
set rails {VDD VSS}
set failures 0
set_thread_count 4

# shares of the 3% static drop of each rail
set share(sector_engine) 2.0
set share(roif) 1.0
set total_share 3.0

proc miss {message} {
  global failures
  puts "MISS $message"
  incr failures
}

proc give_up {message} {
  puts "MISS $message"
  puts "FAIL $::check"
  exit 1
}

proc run {args} {
  if {[catch {uplevel #0 $args} result]} {
    give_up "[lindex $args 0]: $result"
  }
  return $result
}

proc readable {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  return $path
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

# extraction corners of the project's flow
if {[catch {source [file join [file dirname [file dirname [file normalize [info script]]]] flow extraction.tcl]} result]} {
  give_up "extraction corners: $result"
}

# one corner's file of a list "corner file ...", held to that corner's capacitance unit
proc corner_file {name corner} {
  set files [setting $name]
  if {[llength $files] % 2} {
    give_up "$name is no list of corners and files: $files"
  }
  if {![dict exists $files $corner]} {
    give_up "$name has no file for the $corner corner"
  }
  run check_corner_spef [dict get $files $corner] $corner
  return [dict get $files $corner]
}

set level [setting CHECK_LEVEL]
set check "ir share $level"
set odb_file [setting CHECK_ODB]
set report_file [setting CHECK_REPORT]

if {![info exists share($level)]} {
  give_up "no drop share for level $level"
}

# typical corner, with its supply from the Liberty
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set cell_lib [readable $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set channel [open $cell_lib r]
set text [read $channel 20000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
  give_up "no nom_voltage in $cell_lib"
}
define_corners typ
run read_liberty -corner typ $cell_lib
run read_liberty -corner typ [readable $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
if {[info exists ::env(CHECK_BLOCK_LIBS)]} {
  foreach path $::env(CHECK_BLOCK_LIBS) {
    run read_liberty -corner typ [readable $path]
  }
}
run read_db [readable $odb_file]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$odb_file holds no design"
}

# the typical corner's own parasitics before the constraints, as the sign-off timing reads them
set spef [corner_file CHECK_SPEF typ]
run read_spef $spef
set ::clock_tree_built 1
run read_sdc [readable [file join $constraints ${level}_func.sdc]]

# the simulator's activity names nets, while the timer's reader matches pins alone, so each
# net's record is also given to the cell pins that drive it
proc sta_pattern {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

proc annotate_saif_nets {path scope} {
  set block [ord::get_db_block]
  set channel [open $path r]
  set stack {}
  set unit ""
  set duration ""
  set number 0
  set records {}
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)$} $line -> value scale]} {
      set unit [expr {$value * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $scale]}]
    } elseif {[regexp {^\(DURATION\s+([0-9.]+)\)$} $line -> value]} {
      set duration $value
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend stack [string map {\\ ""} $name]
    } elseif {$line eq "(NET"} {
      lappend stack NET
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[lindex $stack end] eq "NET"} {
      if {![regexp {^\((\S+)\s+(.*)\)$} $line -> name values]} {
        close $channel
        give_up "$path line $number can't be read: $line"
      }
      if {[join [lrange $stack 0 end-1] /] eq $scope} {
        lappend records [string map {\\ ""} $name] $values
      }
    } elseif {$line ne "" && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
      close $channel
      give_up "$path line $number can't be read: $line"
    }
  }
  close $channel
  if {$unit eq "" || $duration eq "" || $duration <= 0} {
    give_up "$path has no TIMESCALE or DURATION"
  }

  set nets 0
  set pins 0
  foreach {name values} $records {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    incr nets
    set times [dict create T0 0 T1 0 TC 0]
    foreach {match key value} [regexp -all -inline {\((T0|T1|TX|TC|IG)\s+([0-9]+)\)} $values] {
      dict set times $key $value
    }
    set known [expr {[dict get $times T0] + [dict get $times T1]}]
    set duty [expr {$known > 0 ? double([dict get $times T1]) / $known : 0.5}]
    set density [expr {[dict get $times TC] / ($duration * $unit)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet [sta_pattern "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {[llength $pin] == 1} {
        run set_power_activity -pins $pin -density $density -duty $duty
        incr pins
      }
    }
  }
  return [list [expr {[llength $records] / 2}] $nets $pins]
}

# activity: the workload's dump when given, else the timer's default
set coverage ""
if {[info exists ::env(CHECK_ACTIVITY)] && $::env(CHECK_ACTIVITY) ne ""} {
  set activity_file [readable $::env(CHECK_ACTIVITY)]
  set scope ""
  if {[info exists ::env(CHECK_ACTIVITY_SCOPE)]} {
    set scope $::env(CHECK_ACTIVITY_SCOPE)
  }
  if {[string match *.saif $activity_file]} {
    run read_saif -scope $scope $activity_file
    lassign [annotate_saif_nets $activity_file $scope] records nets pins
  } else {
    run read_vcd -nets -scope $scope $activity_file
    set pins 0
  }

  # every driving cell pin must have the workload's activity, or the figure is the default's
  set outputs 0
  set annotated 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr outputs
      set pin [get_pins -quiet [sta_pattern [$inst getName]/[[$iterm getMTerm] getName]]]
      if {[llength $pin] == 1 && [lindex [get_property $pin activity] 2] in {user saif vcd}} {
        incr annotated
      }
    }
  }
  if {$outputs == 0} {
    give_up "no driving cell pin in $odb_file"
  }
  set covered [expr {100.0 * $annotated / $outputs}]
  set coverage [format "workload activity on %d of %d driving cell pins (%.1f%%)" $annotated $outputs $covered]
  puts "ir share $level: $coverage"
  if {$covered < 95.0} {
    give_up "the workload dump covers only $annotated of $outputs driving cell pins under scope \"$scope\""
  }
  set activity "workload from $activity_file (scope $scope)"
} else {
  set activity "default activity of the timer, no workload dump given"
}
puts "ir share $level: $activity"

# the partitions draw their own power at the top, as their own run found it
set partition_drop {}
if {$level ne $partition} {
  set partition_report [readable [setting CHECK_PARTITION_REPORT]]
  set channel [open $partition_report r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^power_w ([0-9.eE+-]+)$} $text -> partition_power]} {
    give_up "no power_w line in $partition_report"
  }
  foreach rail $rails {
    if {![regexp -line "^drop_pct $rail (\[0-9.\]+)\$" $text -> value]} {
      give_up "no drop_pct of $rail in $partition_report"
    }
    dict set partition_drop $rail $value
  }
  foreach copy $copies {
    if {[$block findInst $copy] eq "NULL"} {
      give_up "no partition copy $copy in $odb_file"
    }
    run set_pdnsim_inst_power -inst $copy -power $partition_power -corner typ
  }
}

with_output_to_variable power_text {report_power -corner typ}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $power_text -> power]} {
  give_up "unparsed power report"
}
if {$level ne $partition} {
  set power [expr {$power + [llength $copies] * $partition_power}]
}

# feed: the solver takes a rail's pins as its sources, so a rail needs pins on its highest
# layer (TopMetal1 in a partition, TopMetal2 at the top), where the parent's straps or the
# bumps join it
proc top_layer {net} {
  set best ""
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$best eq "" || [$layer getRoutingLevel] > [$best getRoutingLevel]} {
        set best $layer
      }
    }
  }
  return $best
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "static drop of $level at the typical corner, supply $supply V, share $share($level)%"
puts $report "activity: $activity"
if {$coverage ne ""} {
  puts $report "coverage: $coverage"
}
puts $report "parasitics: $spef"
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    give_up "no net $rail"
  }
  set layer [top_layer $net]
  if {$layer eq ""} {
    give_up "$rail has no supply wiring"
  }
  set pin_shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          incr pin_shapes
        }
      }
    }
  }
  if {$pin_shapes == 0} {
    give_up "$rail has no supply pin on its top layer [$layer getName]"
  }
  if {$rail eq "VDD"} {
    set_pdnsim_net_voltage -net $rail -voltage $supply -corner typ
  } else {
    set_pdnsim_net_voltage -net $rail -voltage 0 -corner typ
  }
  set voltages [file rootname $report_file]_$rail.csv
  with_output_to_variable text [list analyze_power_grid -net $rail -corner typ -voltage_file $voltages]
  if {![regexp -line {^Worstcase IR drop:\s*([0-9.eE+-]+) V} $text -> drop]} {
    give_up "unparsed drop report of $rail: [string trim $text]"
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts $report [format "%s: fed over its %d supply pin shapes on %s, worst drop %.2f mV, %.3f%%" \
    $rail $pin_shapes [$layer getName] [expr {1000 * $drop}] $percent]
  puts [format "ir share %s %s: worst drop %.2f mV, %.3f%% of %.2f V against a share of %.1f%%, fed over %s" \
    $level $rail [expr {1000 * $drop}] $percent $supply $share($level) [$layer getName]]
  if {$percent > $share($level)} {
    miss [format "%s %s drop %.3f%% over its share of %.1f%%" $level $rail $percent $share($level)]
  }
  set level_drop($rail) $percent

  # a partition's drop adds to the top's on the way in
  if {$level ne $partition} {
    set sum [expr {$percent + [dict get $partition_drop $rail]}]
    puts $report [format "%s: with the partition's %.3f%%, %.3f%% in all" $rail [dict get $partition_drop $rail] $sum]
    puts [format "ir share %s %s: with the partition's %.3f%%, %.3f%% against %.1f%%" $level $rail \
      [dict get $partition_drop $rail] $sum $total_share]
    if {$sum > $total_share} {
      miss [format "%s drop of the partition and the top %.3f%% over %.1f%%" $rail $sum $total_share]
    }
  }
}

# figures for the top's run
puts $report ""
puts $report [format "power_w %.6g" $power]
foreach rail $rails {
  puts $report [format "drop_pct %s %.4f" $rail $level_drop($rail)]
}
close $report

if {$failures > 0} {
  puts "FAIL ir share $level"
  exit 1
}
puts "PASS ir share $level"

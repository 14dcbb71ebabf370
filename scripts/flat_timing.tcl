set check "flat timing"
set failures 0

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

# parasitics of one level from its routed database, a file for each corner
if {[info exists ::env(CHECK_STEP)] && $::env(CHECK_STEP) eq "extract"} {
  set check "extraction"
  set ::tech_lef [readable [setting FLOW_HOME]/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set prefix [setting CHECK_SPEF_PREFIX]
  run read_db [readable [setting CHECK_ODB]]
  run extract_corners $prefix
  foreach corner [dict keys $::extraction_scale] {
    run check_corner_spef [corner_spef $prefix $corner] $corner
  }
  puts "extracted $::env(CHECK_ODB) into [join [lmap corner [dict keys $::extraction_scale] {corner_spef $prefix $corner}] {, }]"
  exit 0
}

set report_file [setting CHECK_REPORT]
set constraints constraints
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
  set constraints $::env(CHECK_CONSTRAINTS)
}
set partition sector_engine
set copies {u_engine0 u_engine1 u_engine2 u_engine3}
set modes {func shift}
set corners {slow fast}
set_thread_count 4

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

# the top with its partition copies, or the partition alone until the top is routed
set partition_netlist [readable [setting CHECK_PARTITION_NETLIST]]
set partition_spef {}
foreach corner $corners {
  dict set partition_spef $corner [corner_file CHECK_PARTITION_SPEF $corner]
}
if {[info exists ::env(CHECK_TOP_NETLIST)] && $::env(CHECK_TOP_NETLIST) ne ""} {
  set top roif
  set top_netlist [readable $::env(CHECK_TOP_NETLIST)]
  set top_spef {}
  foreach corner $corners {
    dict set top_spef $corner [corner_file CHECK_TOP_SPEF $corner]
  }
  set scope "$top with $partition as [join $copies {, }]"
} else {
  set top $partition
  set scope "$partition alone, since the top is not routed"
}
puts "flat timing: $scope"

set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set libs(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
set libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]
foreach corner $corners {
  foreach path $libs($corner) {
    run read_liberty [readable $path]
  }
}
if {$top ne $partition} {
  run read_verilog $top_netlist
}
run read_verilog $partition_netlist
if {![run link_design $top]} {
  give_up "cannot link $top"
}

# partition copies
if {$top ne $partition} {
  foreach copy $copies {
    if {[llength [get_cells -quiet $copy]] != 1} {
      give_up "no partition copy $copy in $top"
    }
  }
}

# scenes of each mode, their corner's parasitics, then the constraints, in the order of the
# sign-off timing: the port budgets count from a reference register that the constraints
# find with the parasitics already read. A name given to read_spef keeps only the last file
# read under it, so the top and its copies are read into each scene by -corner
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
  }
}
foreach mode $modes {
  foreach corner $corners {
    if {$top eq $partition} {
      run read_spef -corner ${mode}_$corner [dict get $partition_spef $corner]
      continue
    }
    run read_spef -corner ${mode}_$corner [dict get $top_spef $corner]
    foreach copy $copies {
      run read_spef -corner ${mode}_$corner -path $copy [dict get $partition_spef $corner]
    }
  }
}
foreach mode $modes {
  run read_sdc -mode $mode [readable [file join $constraints ${top}_$mode.sdc]]
}

# every driver of a net with loads carries parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "unreadable parasitic annotation report"
}
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0} {
    give_up "unparsed line of the annotation report: $line"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads] > 0} {
    incr bare
    if {$bare <= 20} {
      miss "driver $name of a loaded net has no parasitics"
    }
  }
}
if {$bare > 20} {
  miss "[expr {$bare - 20}] more drivers of loaded nets have no parasitics"
}

# slack of each mode and corner: the worst of every path group, and every failing endpoint
proc endpoints {scene side limit} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -format end \
    -group_path_count $limit -digits 4 -no_line_splits -slack_max 1e9]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> \
      endpoint cell required actual slack]} {
      lappend found [list $endpoint $slack]
    } elseif {[regexp {^(\S+) \((\S+)\)} $line] && ![string match "Endpoint*" $line]} {
      give_up "unparsed line of the $scene $side report: $line"
    }
  }
  return $found
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "flat timing of $scope"
foreach corner $corners {
  puts $report "$corner parasitics: [dict get $partition_spef $corner][expr {$top eq $partition ? "" : ", [dict get $top_spef $corner]"}]"
}
puts $report ""
puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" scene "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set row [list $scene]
    foreach side {max min} check {setup hold} {
      set worst_list [endpoints $scene $side 1]
      if {[llength $worst_list] == 0} {
        give_up "no $check paths in $scene"
      }
      set worst [tcl::mathfunc::min {*}[lmap entry $worst_list {lindex $entry 1}]]
      set total 0.0
      set failing 0
      if {$worst < 0} {
        with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -format end \
          -group_path_count 1000000 -digits 4 -no_line_splits -slack_max 0]
        set seen {}
        foreach line [split $text \n] {
          if {[regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> \
            endpoint cell required actual slack] && $slack < 0 && ![dict exists $seen $endpoint]} {
            dict set seen $endpoint $slack
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        set shown 0
        foreach {endpoint slack} [lsort -stride 2 -index 1 -real $seen] {
          if {[incr shown] > 20} {
            miss [format "%s %s: %d more failing endpoints" $scene $check [expr {$failing - 20}]]
            break
          }
          miss [format "%s %s: %s at %.3f ns" $scene $check $endpoint $slack]
        }
      }
      lappend row $worst $total $failing
      puts [format "flat timing %s %s: WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $scene $check $worst $total $failing]
    }
    puts $report [format "%-12s %10.3f %10.3f %8d %10.3f %10.3f %8d" {*}$row]
  }
}
puts $report ""
puts $report "parasitics: $unannotated drivers without them; $bare drivers of loaded nets without them, partly annotated ones included"

# the worst paths of the functional mode, setup at the slow corner and hold at the fast one
foreach {scene side} {func_slow max func_fast min} {
  with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -group_path_count 3 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 3]
  puts $report "\n$scene [expr {$side eq "max" ? "setup" : "hold"}] paths\n$text"
}
close $report

if {$failures > 0} {
  puts "FAIL flat timing ($scope)"
  exit 1
}
puts "PASS flat timing ($scope)"

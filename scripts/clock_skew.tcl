set check "clock skew"
set constraints constraints
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
  set constraints $::env(CHECK_CONSTRAINTS)
}
set partition sector_engine
set copies {u_engine0 u_engine1 u_engine2 u_engine3}
set clock clk_core
set skew_limit 0.7
set failures 0
set_thread_count 4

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

set report_file [setting CHECK_REPORT]

# the top with its partition copies, or the partition alone until the top is routed
set partition_netlist [readable [setting CHECK_PARTITION_NETLIST]]
set partition_spef [corner_file CHECK_PARTITION_SPEF slow]
if {[info exists ::env(CHECK_TOP_NETLIST)] && $::env(CHECK_TOP_NETLIST) ne ""} {
  set top roif
  set top_netlist [readable $::env(CHECK_TOP_NETLIST)]
  set top_spef [corner_file CHECK_TOP_SPEF slow]
  set scope "$top with $partition as [join $copies {, }]"
} else {
  set top $partition
  set scope "$partition alone, since the top is not routed"
}
puts "clock skew: $scope"

# slow corner, functional mode
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
run read_liberty [readable $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
run read_liberty [readable $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
if {$top ne $partition} {
  run read_verilog $top_netlist
}
run read_verilog $partition_netlist
if {![run link_design $top]} {
  give_up "cannot link $top"
}

# parasitics before the constraints, as the sign-off timing reads them
if {$top eq $partition} {
  run read_spef $partition_spef
} else {
  run read_spef $top_spef
  foreach copy $copies {
    if {[llength [get_cells -quiet $copy]] != 1} {
      give_up "no partition copy $copy in $top"
    }
    run read_spef -path $copy $partition_spef
  }
}
set ::clock_tree_built 1
run read_sdc [readable [file join $constraints ${top}_func.sdc]]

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

# clock arrival at the active edge of each sink, early and late, from the source edge
set period [get_property [get_clocks $clock] period]
proc arrival {pin edge} {
  global clock period
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {$edge eq "rise"} {
    set pattern "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)"
    set origin 0.0
  } else {
    set pattern "\\($clock v\\) f (\[0-9.\]+):(\[0-9.\]+)"
    set origin [expr {$period / 2.0}]
  }
  if {![regexp $pattern $text -> early late]} {
    give_up "no $edge arrival of $clock at [get_full_name $pin]: [string trim $text]"
  }
  return [list [expr {$early - $origin}] [expr {$late - $origin}]]
}

# sinks: flip-flops, latches and clock gates figure; SRAM clock pins are listed apart
set flops {}
set srams {}
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    set times [arrival $pin $edge]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      lappend srams [list $name {*}$times]
    } else {
      lappend flops [list $name {*}$times [get_property $cell is_clock_gate]]
    }
  }
}
foreach gate_cell [get_lib_cells -quiet */* -filter "is_clock_gate"] {
  foreach cell [get_cells -quiet -hierarchical * -filter "ref_name == [get_name $gate_cell]"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
        lappend flops [list [get_full_name $pin] {*}[arrival $pin rise] 1]
      }
    }
  }
}
if {[llength $flops] == 0} {
  give_up "no flip-flop or clock gate on $clock"
}

proc spread {entries index} {
  set values [lmap entry $entries {lindex $entry $index}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

# the figure: spread of the late arrivals; early and midway spreads for reference
lassign [spread $flops 2] late_first late_last
lassign [spread $flops 1] early_first early_last
set midway [lmap entry $flops {list [lindex $entry 0] [expr {([lindex $entry 1] + [lindex $entry 2]) / 2.0}]}]
lassign [spread $midway 1] mid_first mid_last
set skew [expr {$late_last - $late_first}]
set registers [lsearch -all -inline -index 3 $flops 0]
set gates [expr {[llength $flops] - [llength $registers]}]
if {[llength $registers] == 0} {
  give_up "no flip-flop on $clock"
}
lassign [spread $registers 2] register_first register_last register_mean

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "$clock skew at the slow corner in functional mode, flat over $scope"
puts $report "parasitics: $partition_spef[expr {$top eq $partition ? "" : ", $top_spef"}]"
puts $report [format "sinks: %d flip-flops and latches, %d clock gates" [llength $registers] $gates]
puts $report "parasitics: $unannotated drivers without them; $bare drivers of loaded nets without them, partly annotated ones included"
puts $report ""
puts $report [format "%-28s %8s %8s %8s %8s" group sinks first last spread]

# groups: the top's own sinks and each copy, by late arrival
set groups {}
foreach entry $flops {
  set group $top
  if {$top ne $partition} {
    foreach copy $copies {
      if {[string match "$copy/*" [lindex $entry 0]]} {
        set group $copy
      }
    }
  }
  dict lappend groups $group $entry
}
dict for {group entries} $groups {
  lassign [spread $entries 2] first last
  puts $report [format "%-28s %8d %8.3f %8.3f %8.3f" $group [llength $entries] $first $last [expr {$last - $first}]]
}
puts $report [format "%-28s %8d %8.3f %8.3f %8.3f" "flip-flops and latches" [llength $registers] $register_first \
  $register_last [expr {$register_last - $register_first}]]
if {$gates > 0} {
  lassign [spread [lsearch -all -inline -index 3 $flops 1] 2] first last
  puts $report [format "%-28s %8d %8.3f %8.3f %8.3f" "clock gates" $gates $first $last [expr {$last - $first}]]
}
puts $report [format "%-28s %8d %8.3f %8.3f %8.3f" "all, late arrival" [llength $flops] $late_first $late_last $skew]
puts $report [format "%-28s %8d %8.3f %8.3f %8.3f" "all, early arrival" [llength $flops] $early_first $early_last \
  [expr {$early_last - $early_first}]]
puts $report [format "%-28s %8d %8.3f %8.3f %8.3f" "all, midway" [llength $flops] $mid_first $mid_last \
  [expr {$mid_last - $mid_first}]]

# earliest and latest sinks
puts $report ""
puts $report "earliest and latest sinks (late arrival, ns)"
set ordered [lsort -real -index 2 $flops]
foreach entry [concat [lrange $ordered 0 4] [lrange $ordered end-4 end]] {
  puts $report [format "  %8.3f  %s" [lindex $entry 2] [lindex $entry 0]]
}

# SRAM clock pins, left out of the figure
puts $report ""
puts $report [format "SRAM clock pins, left out of the figure: offset from the mean late arrival of the flip-flops (%.3f ns)" $register_mean]
foreach entry [lsort -index 0 $srams] {
  lassign $entry name early late
  puts $report [format "  %-70s %8.3f ns  %+.3f ns  planned advance of the SRAM clock for its read path (design review D12)" \
    $name $late [expr {$late - $register_mean}]]
}
close $report

puts [format "clock skew: %d flip-flops and %d clock gates, late arrival %.3f to %.3f ns, spread %.3f ns (early %.3f, midway %.3f, flip-flops alone %.3f)" \
  [llength $registers] $gates $late_first $late_last $skew [expr {$early_last - $early_first}] \
  [expr {$mid_last - $mid_first}] [expr {$register_last - $register_first}]]
foreach entry [lsort -index 0 $srams] {
  puts [format "clock skew: SRAM %s at %+.3f ns from the mean flip-flop arrival, left out of the figure" \
    [lindex $entry 0] [expr {[lindex $entry 2] - $register_mean}]]
}
if {$skew > $skew_limit} {
  miss [format "%s skew %.3f ns over %.3f ns, from %s (%.3f) to %s (%.3f)" $clock $skew $skew_limit \
    [lindex $ordered 0 0] $late_first [lindex $ordered end 0] $late_last]
}
if {$failures > 0} {
  puts "FAIL clock skew ($scope)"
  exit 1
}
puts "PASS clock skew ($scope)"

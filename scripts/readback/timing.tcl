# one level, corner and mode timed from its hand-off views alone, in a fresh session
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set figures $::env(READBACK_FIGURES)

proc give_up {message} {
  puts "MISS $message"
  puts "FAIL readback timing $::level $::corner"
  exit 1
}

proc run {args} {
  if {[catch {uplevel #0 $args} result]} {
    give_up "[lindex $args 0]: $result"
  }
  return $result
}

set libraries $::env(READBACK_LIBERTY)
set netlist $::env(READBACK_NETLIST)
set sdc $::env(READBACK_SDC)
set spef $::env(READBACK_SPEF)
foreach path [concat $libraries [list $netlist $sdc $spef]] {
  if {![file isfile $path] || [file size $path] == 0} {
    give_up "missing or empty $path"
  }
}

foreach lib $libraries {
  run read_liberty $lib
}
run read_verilog $netlist
run link_design $level

# parasitics ahead of the constraints, as the sign-off timing reads them
run read_spef $spef
run read_sdc $sdc

# the constraints as an integrator reads them: every port timed, every register clocked,
# every net annotated
run with_output_to_variable gaps {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops
}
run with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}

# a driver without parasitics is a gap only where its net has a load
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  give_up "report_parasitic_annotation printed no count: $annotation"
}
set unannotated 0
set section ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated} $name -> partially]} {
    set section [expr {$partially eq "" ? "whole" : "partial"}]
    continue
  }
  if {$name eq "" || $section eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$section eq "whole" && [llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      continue
    }
  }
  incr unannotated
}
# worst slack at register and macro endpoints and at output ports apart, as the flow's
# report gives them; every path group lists one path more than there are output ports
proc worst_by_endpoint {delay} {
  set outputs {}
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
  }
  set registers ""
  foreach path [run find_timing_paths -path_delay $delay -group_path_count [expr {[dict size $outputs] + 1}] \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![dict exists $outputs [get_full_name [get_property $path endpoint]]] && ($registers eq "" || $slack < $registers)} {
      set registers $slack
    }
  }
  set ports ""
  foreach path [run find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$ports eq "" || $slack < $ports} {
      set ports $slack
    }
  }
  if {$registers eq "" || $ports eq ""} {
    give_up "no $delay paths to registers or to output ports"
  }
  return [list $registers $ports]
}

set setup [run worst_slack -max]
set hold [run worst_slack -min]

# slack at the endpoints that the flow's report lists, by pin or port name
set endpoints {}
if {[info exists ::env(READBACK_ENDPOINTS)] && $::env(READBACK_ENDPOINTS) ne ""} {
  set channel [open $::env(READBACK_ENDPOINTS) r]
  set endpoints [read $channel]
  close $channel
}
proc endpoint_slacks {names side} {
  set slacks {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      lappend slacks $name ""
    } else {
      lappend slacks $name [run get_property $pin slack_$side]
    }
  }
  return $slacks
}
set setup_split [worst_by_endpoint max]

# the output budgets' reference registers, and the spread of their late and early clock
# arrivals: the layout tool counts an output budget from the early arrival for setup and the
# late one for hold, with the common path's pessimism removed, this timer the other way round
set channel [open $sdc r]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]]
close $channel
set reference_spread 0.0
foreach reference $references {
  regexp {\{([^\}]*)\}} $reference -> name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    give_up "no reference pin $name"
  }
  set spread [expr {[run get_property $pin arrival_max_rise] - [run get_property $pin arrival_min_rise]}]
  set reference_spread [expr {max($reference_spread, $spread)}]
}
if {[llength $references] == 0} {
  give_up "$sdc names no reference pin for its port budgets"
}
set setup_endpoints [endpoint_slacks [expr {[dict exists $endpoints setup] ? [dict get $endpoints setup] : {}}] max]

# the flow's own report times hold with scan enable and test mode free
set hold_free ""
set hold_split {}
set hold_endpoints {}
if {[info exists ::env(READBACK_HOLD_FREE)] && $::env(READBACK_HOLD_FREE)} {
  run unset_case_analysis [get_ports {scan_en test_mode}]
  set hold_free [run worst_slack -min]
  set hold_split [worst_by_endpoint min]
  set hold_endpoints [endpoint_slacks [expr {[dict exists $endpoints hold] ? [dict get $endpoints hold] : {}}] min]
}

set channel [open $figures w]
puts $channel [list setup $setup hold $hold hold_free $hold_free unannotated $unannotated \
  setup_split $setup_split hold_split $hold_split reference_spread $reference_spread \
  setup_endpoints $setup_endpoints hold_endpoints $hold_endpoints \
  gaps [string trim $gaps] annotation [string trim $annotation]]
close $channel
puts [format "readback %s %s from %s: setup %.3f ns, hold %.3f ns" $level $corner [file tail $spef] $setup $hold]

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
set setup_endpoints [endpoint_slacks [expr {[dict exists $endpoints setup] ? [dict get $endpoints setup] : {}}] max]

# the flow's own report times hold with scan enable and test mode free
set hold_free ""
set hold_endpoints {}
if {[info exists ::env(READBACK_HOLD_FREE)] && $::env(READBACK_HOLD_FREE)} {
  run unset_case_analysis [get_ports {scan_en test_mode}]
  set hold_free [run worst_slack -min]
  set hold_endpoints [endpoint_slacks [expr {[dict exists $endpoints hold] ? [dict get $endpoints hold] : {}}] min]
}

set channel [open $figures w]
puts $channel [list setup $setup hold $hold hold_free $hold_free unannotated $unannotated \
  setup_endpoints $setup_endpoints hold_endpoints $hold_endpoints \
  gaps [string trim $gaps] annotation [string trim $annotation]]
close $channel
puts [format "readback %s %s from %s: setup %.3f ns, hold %.3f ns" $level $corner [file tail $spef] $setup $hold]

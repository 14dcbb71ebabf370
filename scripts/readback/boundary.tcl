# the worst setup and hold slack at every data port of one level, timed either from its
# netlist and parasitics or from its timing model in a wrapper, under the same constraints
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set figures $::env(READBACK_FIGURES)

proc give_up {message} {
  puts "MISS $message"
  puts "FAIL readback boundary $::level $::corner"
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
set top $::env(READBACK_TOP)
set sdc $::env(READBACK_SDC)
set spef $::env(READBACK_SPEF)
foreach path [concat $libraries [list $netlist $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $path] || [file size $path] == 0} {
    give_up "missing or empty $path"
  }
}

foreach lib $libraries {
  run read_liberty $lib
}
run read_verilog $netlist
run link_design $top
if {$spef ne ""} {
  run read_spef $spef
}
run read_sdc $sdc

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  lappend rows [list $name [run get_property $port slack_max] [run get_property $port slack_min]]
}
if {[llength $rows] == 0} {
  give_up "$top has no data ports"
}

set channel [open $figures w]
foreach row $rows {
  puts $channel $row
}
close $channel
puts [format "readback boundary %s %s from %s: %d ports" $level $corner [file tail $netlist] [llength $rows]]

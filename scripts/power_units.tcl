# Power of a level's own cells at the typical corner, as the drop check takes it with the
# timer's default activity: the timer's groups, then the cells' total by unit (the first
# part of the instance name) and by kind (clock gate, flip-flop, clock tree, other).
# An analysis report, not a check: it stops with an error on anything it can't read.
set constraints constraints
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
  set constraints $::env(CHECK_CONSTRAINTS)
}

proc give_up {message} {
  puts "MISS $message"
  puts "FAIL power units"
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

if {[catch {source [file join [file dirname [file dirname [file normalize [info script]]]] flow extraction.tcl]} result]} {
  give_up "extraction corners: $result"
}

set level [setting CHECK_LEVEL]
set report_file [setting CHECK_REPORT]
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
define_corners typ
run read_liberty -corner typ [readable $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
run read_liberty -corner typ [readable $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]
if {[info exists ::env(CHECK_BLOCK_LIBS)]} {
  foreach path $::env(CHECK_BLOCK_LIBS) {
    run read_liberty -corner typ [readable $path]
  }
}
run read_db [readable [setting CHECK_ODB]]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in the database"
}
set spef [readable [setting CHECK_SPEF]]
run check_corner_spef $spef typ
run read_spef $spef
set ::clock_tree_built 1
run read_sdc [readable [file join $constraints ${level}_func.sdc]]

with_output_to_variable groups_text {report_power -corner typ}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $groups_text -> total]} {
  give_up "unparsed power report"
}

# every cell of the level's own, one line each: internal switching leakage total name
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    lappend cells [$inst getName]
  }
}
set lines {}
set chunk 2000
for {set first 0} {$first < [llength $cells]} {incr first $chunk} {
  set names [lrange $cells $first [expr {$first + $chunk - 1}]]
  set objects {}
  foreach name $names {
    set pin_name [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
    set object [get_cells -quiet $pin_name]
    if {[llength $object] != 1} {
      give_up "the timer has no single cell $name"
    }
    lappend objects $object
  }
  with_output_to_variable text {report_power -corner typ -instances $objects -digits 4}
  lappend lines {*}[split $text "\n"]
}

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    return "clock gate"
  }
  if {[string match *dfr* $master] || [string match *sdf* $master] || [string match *dll* $master]} {
    return "flip-flop"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        return "clock tree"
      }
    }
  }
  return "other"
}

# each cell's power and place, when CHECK_POWER_CSV names a file
set cells_csv ""
if {[info exists ::env(CHECK_POWER_CSV)] && $::env(CHECK_POWER_CSV) ne ""} {
  set cells_csv [open $::env(CHECK_POWER_CSV) w]
  puts $cells_csv "cell,master,x_um,y_um,power_w"
}
set counted 0
set unit_power [dict create]
set kind_power [dict create]
set unit_count [dict create]
set master_power [dict create]
set master_count [dict create]
foreach line $lines {
  if {![regexp {^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> internal switching leakage power name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    give_up "report line names no cell of the database: $line"
  }
  incr counted
  if {$cells_csv ne ""} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts $cells_csv [format "%s,%s,%.2f,%.2f,%.6g" $name [[$inst getMaster] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $power]
  }
  set parts [split $name "/."]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  regsub {\[[0-9]+\]$} $unit "" unit
  regsub {[0-9]+$} $unit "" unit
  dict incr unit_count $unit
  if {![dict exists $unit_power $unit]} {
    dict set unit_power $unit 0.0
  }
  dict set unit_power $unit [expr {[dict get $unit_power $unit] + $power}]
  set master [[$inst getMaster] getName]
  dict incr master_count $master
  if {![dict exists $master_power $master]} {
    dict set master_power $master 0.0
  }
  dict set master_power $master [expr {[dict get $master_power $master] + $power}]
  set kind [kind_of $inst]
  if {![dict exists $kind_power $kind]} {
    dict set kind_power $kind 0.0
  }
  dict set kind_power $kind [expr {[dict get $kind_power $kind] + $power}]
}
if {$cells_csv ne ""} {
  close $cells_csv
}
if {$counted != [llength $cells]} {
  give_up "the timer reported $counted of [llength $cells] cells"
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "power of $level's own cells at the typical corner, the timer's default activity"
puts $report "parasitics: $spef"
puts $report ""
puts $report [string trim $groups_text]
puts $report ""
puts $report [format "%-24s %8s %12s" unit cells "total, mW"]
foreach unit [lsort [dict keys $unit_power]] {
  puts $report [format "%-24s %8d %12.3f" $unit [dict get $unit_count $unit] [expr {1000 * [dict get $unit_power $unit]}]]
}
puts $report ""
puts $report [format "%-24s %12s" kind "total, mW"]
foreach kind [lsort [dict keys $kind_power]] {
  puts $report [format "%-24s %12.3f" $kind [expr {1000 * [dict get $kind_power $kind]}]]
}
puts $report ""
puts $report [format "%-24s %8s %12s" "cells, 20 highest" cells "total, mW"]
set ranked [lsort -real -decreasing -stride 2 -index 1 $master_power]
foreach {master power} [lrange $ranked 0 39] {
  puts $report [format "%-24s %8d %12.3f" $master [dict get $master_count $master] [expr {1000 * $power}]]
}
close $report
puts "power units $level: [format %.3f [expr {1000 * $total}]] mW in all, $counted cells, report $report_file"

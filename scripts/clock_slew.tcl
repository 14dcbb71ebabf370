set check "clock slew"
set constraints constraints
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
  set constraints $::env(CHECK_CONSTRAINTS)
}
set longlife_dir build/longlife
if {[info exists ::env(CHECK_LONGLIFE)]} {
  set longlife_dir $::env(CHECK_LONGLIFE)
}
set modes {func shift}
set corners {slow typ fast}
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

set level [setting CHECK_LEVEL]
set check "clock slew $level"
set odb_file [setting CHECK_ODB]
set report_file [setting CHECK_REPORT]

# clock-path limit of the long-life set-up
set channel [open [readable [file join $longlife_dir longlife.sdc]] r]
set longlife_text [read $channel]
close $channel
if {![regexp -line {^set_max_transition -clock_path ([0-9.]+) } $longlife_text -> limit]} {
  give_up "no clock-path transition limit in $longlife_dir/longlife.sdc"
}

# views by corner; a partition brings its own, as CHECK_BLOCK_LIBS "corner file ..."
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set libs(slow) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
set libs(typ) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib]
set libs(fast) [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]
if {[info exists ::env(CHECK_BLOCK_LIBS)]} {
  foreach {corner path} $::env(CHECK_BLOCK_LIBS) {
    lappend libs($corner) $path
  }
}
foreach corner $corners {
  foreach path $libs($corner) {
    run read_liberty [readable $path]
  }
}
run read_db [readable $odb_file]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$odb_file holds no design"
}

# every block needs a timing view at each corner
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] < [llength $corners]} {
    give_up "[$master getName] lacks a timing view at some of the corners $corners"
  }
}

# each corner's parasitics under its name
set spef {}
foreach corner $corners {
  dict set spef $corner [corner_file CHECK_SPEF $corner]
  run read_spef -name $corner [dict get $spef $corner]
}

# one scene for each mode and corner on that corner's parasitics, then the constraints, in
# the order of the sign-off timing
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $libs($corner) -spef $corner
  }
  run read_sdc -mode $mode [readable [file join $constraints ${level}_$mode.sdc]]
}

# clock trees from every clock's source port: nets reached through buffers, inverters,
# clock gates and other logic, up to register, macro and partition pins
set_mode [lindex $modes 0]
set sources {}
foreach mode $modes {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
}
set queue {}
foreach name [lsort -unique $sources] {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "clock source $name is no port with a net"
  }
  lappend queue [$port getNet]
  set seen([[$port getNet] getName]) 1
}

proc follows_clock {master} {
  global follows
  set name [$master getName]
  if {![info exists follows($name)]} {
    set follows($name) 0
    if {![$master isBlock]} {
      set cell [get_lib_cells -quiet */$name]
      if {[llength $cell] == 0} {
        give_up "no Liberty cell for $name on a clock net"
      }
      set cell [lindex $cell 0]
      set follows($name) [expr {[get_property $cell is_clock_gate] || ![get_property $cell is_sequential]}]
    }
  }
  return $follows($name)
}

set pins {}
set drivers {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
    if {[$iterm isOutputSignal]} {
      lappend drivers [string map {\\ ""} [$iterm getName]]
      continue
    }
    set inst [$iterm getInst]
    if {![follows_clock [$inst getMaster]]} {
      continue
    }
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output isOutputSignal] && $next ne "NULL" && ![info exists seen([$next getName])]} {
        set seen([$next getName]) 1
        lappend queue $next
      }
    }
  }
}
set pins [lsort -unique $pins]
if {[llength $pins] == 0} {
  give_up "no clock tree pins found"
}

proc is_gate {master} {
  global gate
  set name [$master getName]
  if {![info exists gate($name)]} {
    set cell [get_lib_cells -quiet */$name]
    set gate($name) [expr {![$master isBlock] && [llength $cell] > 0
      && [get_property [lindex $cell 0] is_clock_gate]}]
  }
  return $gate($name)
}

# every clock pin of a register, gate, macro or partition lies on a tree; one that no
# port reaches has no slew to judge
set reached [dict create]
foreach name $pins {
  dict set reached $name 1
}
set clock_pins 0
set orphans 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {[llength $pin] != 1} {
      continue
    }
    if {![get_property $pin is_register_clock] && !([is_gate [$inst getMaster]]
        && [[$iterm getMTerm] getName] eq "CLK")} {
      continue
    }
    incr clock_pins
    if {![dict exists $reached [$iterm getName]]} {
      incr orphans
      if {$orphans <= 20} {
        miss "clock pin [$iterm getName] lies on no clock tree"
      }
    }
  }
}
if {$clock_pins == 0} {
  give_up "no register clock pins found"
}
if {$orphans > 20} {
  miss "[expr {$orphans - 20}] more clock pins lie on no clock tree"
}

# every driver in the trees carries extracted parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  give_up "unreadable parasitic annotation report"
}
set bare 0
foreach line [split $annotation \n] {
  set name [string map {\\ ""} [string trim $line]]
  if {$name ne "" && ![string match Found* $name] && [lsearch -exact $drivers $name] >= 0} {
    miss "clock driver $name has no parasitics"
    incr bare
  }
}

# slew at every pin in each scene
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "clock-tree slew in $level, from $odb_file with parasitics from [join [dict values $spef] {, }]"
puts $report [format "limit %.3f ns from the long-life set-up, %d pins, %d clock pins of registers, gates and macros, %d of them on no tree" \
  $limit [llength $pins] $clock_pins $orphans]
puts $report ""
puts $report [format "%-12s %8s %6s  %s" scene "worst" over "worst pin"]
set summary {}
foreach mode $modes {
  foreach corner $corners {
    set scene ${mode}_$corner
    set worst -1.0
    set worst_pin ""
    set over 0
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] != 1} {
        give_up "timer has no pin $name"
      }
      with_output_to_variable text [list report_slews -corner $scene -digits 4 $pin]
      if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_min rise_max fall_min fall_max]} {
        give_up "unparsed slew of $name in $scene: [string trim $text]"
      }
      set slew [expr {max($rise_max, $fall_max)}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
        miss [format "%s: %s at %.3f ns, over %.3f" $scene [get_full_name $pin] $slew $limit]
      }
    }
    puts $report [format "%-12s %8.3f %6d  %s" $scene $worst $over $worst_pin]
    puts [format "clock slew %s %s: worst %.3f ns at %s, %d pins over %.3f ns" $level $scene $worst $worst_pin $over $limit]
  }
}
puts $report ""
puts $report "parasitics: $unannotated drivers without them in the design, $bare of them in the clock trees"
close $report

if {$failures > 0} {
  puts "FAIL clock slew $level"
  exit 1
}
puts "PASS clock slew $level"

set check "clock insertion"
set constraints constraints
if {[info exists ::env(CHECK_CONSTRAINTS)]} {
  set constraints $::env(CHECK_CONSTRAINTS)
}
set top roif
set partition sector_engine
set copies {u_engine0 u_engine1 u_engine2 u_engine3}
set clocks {clk_core cfg_clk}
set_thread_count 4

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

set corner [setting CHECK_CORNER]
set check "clock insertion $corner"
set report_file [setting CHECK_REPORT]

# one corner a session, the whole hierarchy flat
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
switch -- $corner {
  slow {
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
  }
  fast {
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]
  }
  default {
    give_up "no corner $corner, only slow and fast"
  }
}
foreach path $libs {
  run read_liberty [readable $path]
}
set top_spef [corner_file CHECK_TOP_SPEF $corner]
set partition_spef [corner_file CHECK_PARTITION_SPEF $corner]
run read_verilog [readable [setting CHECK_TOP_NETLIST]]
run read_verilog [readable [setting CHECK_PARTITION_NETLIST]]
if {![run link_design $top]} {
  give_up "cannot link $top"
}

# the corner's own parasitics before the constraints, as the sign-off timing reads them
run read_spef $top_spef
foreach copy $copies {
  if {[llength [get_cells -quiet $copy]] != 1} {
    give_up "no partition copy $copy in $top"
  }
  run read_spef -path $copy $partition_spef
}
set ::clock_tree_built 1
run read_sdc [readable [file join $constraints ${top}_func.sdc]]

# clock arrival at the active edge of a sink, early and late, from the edge at the port
proc arrival {clock pin edge} {
  set period [get_property [get_clocks $clock] period]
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

# sinks of a clock: flip-flops and latches, and SRAM clock pins apart
proc sinks {clock} {
  set flops {}
  set srams {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set times [arrival $clock $pin $edge]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        lappend srams $times
      } else {
        lappend flops $times
      }
    }
  }
  return [list $flops $srams]
}

proc spread {entries index} {
  set values [lmap entry $entries {lindex $entry $index}]
  if {[llength $values] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]]
}

# worst slack of the paths from one clock to the other
proc crossing {from to side} {
  with_output_to_variable text [list report_checks -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $side -format end -group_path_count 1 -digits 4 -no_line_splits]
  set worst {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> \
      endpoint cell required actual slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    give_up "no $side path from $from to $to"
  }
  return $worst
}

# phase window of cfg_clk against clk_core at the pins: a later cfg_clk adds to the setup
# slack of the paths into cfg_clk and takes from their hold slack, and the other way round
set core_cfg_setup [crossing clk_core cfg_clk max]
set core_cfg_hold [crossing clk_core cfg_clk min]
set cfg_core_setup [crossing cfg_clk clk_core max]
set cfg_core_hold [crossing cfg_clk clk_core min]
set late_limit [expr {min($core_cfg_hold, $cfg_core_setup)}]
set early_limit [expr {min($core_cfg_setup, $cfg_core_hold)}]

# figures with the long-life derates, then the insertion delay without them
set lines {}
foreach derated {1 0} {
  if {!$derated} {
    run unset_timing_derate
  }
  foreach clock $clocks {
    lassign [sinks $clock] flops srams
    if {[llength $flops] == 0} {
      give_up "no flip-flop on $clock"
    }
    lassign [spread $flops 1] late_min late_mean late_max
    lassign [spread $flops 0] early_min early_mean early_max
    set kind [expr {$derated ? "long-life derates" : "no derates"}]
    lappend lines [format "%-8s %-17s flip-flops %5d  late %.3f / %.3f / %.3f  early %.3f / %.3f / %.3f" \
      $clock $kind [llength $flops] $late_min $late_mean $late_max $early_min $early_mean $early_max]
    if {[llength $srams] > 0} {
      lassign [spread $srams 1] sram_min sram_mean sram_max
      lappend lines [format "%-8s %-17s SRAM pins  %5d  late %.3f / %.3f / %.3f" \
        $clock $kind [llength $srams] $sram_min $sram_mean $sram_max]
    }
  }
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "clock insertion from the clock ports at the $corner corner, functional mode, flat over $top with $partition as [join $copies {, }]"
puts $report "parasitics: $top_spef, $partition_spef"
puts $report "arrivals in ns from the clock edge at the port: minimum / mean / maximum"
puts $report ""
foreach line $lines {
  puts $report $line
  puts "clock insertion $corner: $line"
}
puts $report ""
puts $report [format "crossing slack with the long-life derates (ns): clk_core to cfg_clk setup %.3f hold %.3f, cfg_clk to clk_core setup %.3f hold %.3f" \
  $core_cfg_setup $core_cfg_hold $cfg_core_setup $cfg_core_hold]
puts $report [format "cfg_clk may reach its port %.3f ns before to %.3f ns after clk_core reaches its own" $early_limit $late_limit]
close $report
puts [format "clock insertion %s: cfg_clk at its port from %.3f ns before to %.3f ns after clk_core" $corner $early_limit $late_limit]
if {$late_limit < 0 || $early_limit < 0} {
  puts "FAIL $check: the crossings leave no phase window"
  exit 1
}
puts "PASS $check"

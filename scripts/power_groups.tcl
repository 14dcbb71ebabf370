set check "power groups"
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
  if {![file isfile $path] || ![file readable $path]} {
    give_up "cannot read $path"
  }
  return $path
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  give_up "$name is not set"
}

if {[catch {source [file join [file dirname [file dirname [file normalize [info script]]]] flow extraction.tcl]} result]} {
  give_up "extraction corners: $result"
}

set level [setting POWER_LEVEL]
set check "power groups $level"
set partition sector_engine
set odb_file [readable [setting POWER_ODB]]
set spef_file [readable [setting POWER_SPEF]]
set activity_file [readable [setting POWER_ACTIVITY]]
set scope [setting POWER_SCOPE]
set report_file [setting POWER_REPORT]
set min_cover [setting POWER_MIN_COVER 0.95]
set constraints [setting POWER_CONSTRAINTS constraints]
set kit [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set cell_lib [readable [setting POWER_CELL_LIB $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]]
set sram_lib [readable [setting POWER_SRAM_LIB $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib]]
set sram_counts [readable [setting POWER_SRAM_COUNTS]]
readable [setting POWER_LONGLIFE build/longlife/longlife.sdc]
if {![string is double -strict $min_cover] || $min_cover <= 0 || $min_cover > 1} {
  give_up "POWER_MIN_COVER must lie in (0, 1], not $min_cover"
}

# typical corner
define_corners typ
run read_liberty -corner typ $cell_lib
run read_liberty -corner typ $sram_lib
set block_libs {}
if {[info exists ::env(POWER_BLOCK_LIBS)]} {
  set block_libs $::env(POWER_BLOCK_LIBS)
}
foreach path $block_libs {
  run read_liberty -corner typ [readable $path]
}
run read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$odb_file holds no design"
}
run check_corner_spef $spef_file typ
run read_spef $spef_file
set ::clock_tree_built 1
run read_sdc [readable [file join $constraints ${level}_func.sdc]]
set corner [sta::cmd_corner]

# workload activity: toggle counts of every net under the scope
set channel [open $activity_file r]
set stack {}
set unit ""
set duration ""
set number 0
set records [dict create]
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)$} $line -> value scale]} {
    set unit [expr {$value * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $scale]}]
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
      give_up "$activity_file line $number can't be read: $line"
    }
    if {[join [lrange $stack 0 end-1] /] eq $scope} {
      set times [dict create T0 0 T1 0 TC 0]
      foreach {match key value} [regexp -all -inline {\((T0|T1|TX|TC|IG)\s+([0-9]+)\)} $values] {
        dict set times $key $value
      }
      dict set records [string map {\\ ""} $name] $times
    }
  } elseif {$line ne "" && ![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\M} $line]} {
    close $channel
    give_up "$activity_file line $number can't be read: $line"
  }
}
close $channel
if {$unit eq "" || $duration eq "" || $duration <= 0} {
  give_up "$activity_file has no TIMESCALE or DURATION"
}
set seconds [expr {$duration * $unit}]
puts "$check: [dict size $records] nets under scope \"$scope\" over [format %.1f [expr {$seconds * 1e6}]] us"

# each net's record goes to every cell pin and port on it, since the timer's own reader
# matches pins alone and the simulator names nets
set toggles [dict create]
set matched 0
dict for {name times} $records {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr matched
  dict set toggles $name [dict get $times TC]
  set known [expr {[dict get $times T0] + [dict get $times T1]}]
  set duty [expr {$known > 0 ? double([dict get $times T1]) / $known : 0.5}]
  # densities in transitions a nanosecond, the constraints' time unit
  set density [expr {[dict get $times TC] / ($seconds * 1e9)}]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  if {[llength $pins]} {
    run set_power_activity -pins $pins -density $density -duty $duty
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      run set_power_activity -input_ports [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]] -density $density -duty $duty
    }
  }
}

# coverage of the leaf cell pins
set pin_count 0
set user_count 0
set origins [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set origin [lindex [get_property [sta::db_to_sta_pin $iterm] activity] 2]
    dict incr origins $origin
    if {$origin eq "user"} {
      incr user_count
    }
  }
}
if {$pin_count == 0} {
  give_up "no leaf cell pin in $odb_file"
}
set cover [expr {double($user_count) / $pin_count}]
set coverage [format "workload activity on %d of %d leaf cell pins (%.1f%%; by origin: %s), %d of %d dump nets matched" \
  $user_count $pin_count [expr {100 * $cover}] [join [lmap {key value} $origins {format "%s %d" $key $value}] {, }] $matched [dict size $records]]
puts "$check: $coverage"
if {$cover < $min_cover} {
  give_up [format "the workload covers %.1f%% of the leaf cell pins under scope \"%s\", less than %.1f%%" \
    [expr {100 * $cover}] $scope [expr {100 * $min_cover}]]
}

# units by instance name; copies of a gate keep their unit's prefix with '.' written as '_'
if {$level eq $partition} {
  set units {
    {^g_lane} lanes
    {^u_pair_(gen|coeff)} "pair generation"
    {^u_bcast} broadcast
    {^u_banks} banks
    {^u_arb} arbiter
    {^u_ctrl} control
    {^u_hit_skid} "hit skid"
  }
  set default_unit rest
} else {
  set units {
    {^u_ingress} ingress
    {^u_feed} feed
    {^u_bank} banks
    {^(u_collector|u_stage|g_link)} collector
    {^u_trig} "trigger FIFO"
    {^(u_regs|u_sync)} configuration
  }
  set default_unit strip
}

proc unit_of {name} {
  foreach {pattern unit} $::units {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return $::default_unit
}

# copies of a gate are named from the gate's path with '.' and brackets as underscores
proc gate_key {name} {
  return [regsub {_copy[0-9]+$} [string map {. _ [ __ ] __} [string map {\\ ""} $name]] ""]
}

proc is_repair {name} {
  return [regexp {^(rebuffer|fanout|load_slew|hold|input|output)[0-9]+$} $name]
}

# cell kinds from the Liberty
set kinds [dict create]
proc kind_of {master} {
  if {[dict exists $::kinds $master]} {
    return [dict get $::kinds $master]
  }
  set library_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$master eq "sg13g2_slgcp_1"} {
    set kind gate
  } elseif {$library_cell eq "" || [[[ord::get_db] findMaster $master] isBlock]} {
    set kind block
  } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    set kind buffer
  } elseif {[get_property $library_cell is_sequential]} {
    set kind register
  } else {
    set kind logic
  }
  dict set ::kinds $master $kind
  return $kind
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# clock trees: from the clock ports through buffers and inverters, and on behind the gates
set tree_cells [dict create]
set tree_nets [dict create]
set behind_gate [dict create]
set queue {}
foreach port {clk_core cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend queue [list [$bterm getNet] ""]
  }
}
if {[llength $queue] == 0} {
  give_up "no clock port clk_core or cfg_clk in $odb_file"
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gate
  if {[dict exists $tree_nets [$net getName]]} {
    continue
  }
  dict set tree_nets [$net getName] $gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [kind_of [[$inst getMaster] getName]]
    set next [output_net $inst]
    if {$kind eq "buffer"} {
      dict set tree_cells [$inst getName] $gate
      set next_gate $gate
    } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
      set next_gate [$inst getName]
    } else {
      continue
    }
    if {$next ne "NULL"} {
      lappend queue [list $next $next_gate]
    }
  }
}

# per-instance power
set groups [dict create]
set group_order {}
proc add {group values {cells 1} {name ""}} {
  if {$name ne ""} {
    set ::group_of($name) $group
  }
  if {![dict exists $::groups $group]} {
    dict set ::groups $group {0 0 0 0 0}
    lappend ::group_order $group
  }
  set sum [dict get $::groups $group]
  lassign $values internal switching leakage total
  dict set ::groups $group [list [expr {[lindex $sum 0] + $cells}] [expr {[lindex $sum 1] + $internal}] \
    [expr {[lindex $sum 2] + $switching}] [expr {[lindex $sum 3] + $leakage}] [expr {[lindex $sum 4] + $total}]]
}

set power [dict create]
set sum_total 0.0
foreach inst [$block getInsts] {
  set values [sta::instance_power [sta::db_inst_to_sta $inst] $corner]
  dict set power [$inst getName] $values
  set sum_total [expr {$sum_total + [lindex $values 3]}]
}

with_output_to_variable power_text {report_power -corner typ}
if {![regexp -line {^Total\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)} $power_text -> \
    total_internal total_switching total_leakage total_power]} {
  give_up "unparsed power report"
}

proc activity_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return 0.0
  }
  return [lindex [get_property [sta::db_to_sta_pin $iterm] activity] 0]
}

# registers: the clock pin's share from a held register of the same cell (data and output
# without a toggle), scaled by the register's own clock rate
set held [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[kind_of $master] ne "register"} {
    continue
  }
  set clock [activity_of $inst CLK]
  if {$clock > 0 && [activity_of $inst Q] == 0 && [activity_of $inst D] == 0} {
    dict lappend held $master [expr {[lindex [dict get $power [$inst getName]] 0] / $clock}]
  }
}
set held_energy [dict create]
dict for {master energies} $held {
  set energies [lsort -real $energies]
  dict set held_energy $master [lindex $energies [expr {[llength $energies] / 2}]]
}

# sinks and sources for the cone of each cell of logic
set label [dict create]
set sram_names {}
set gate_registers [dict create]
set repair_by_unit [dict create]
set register_rows [dict create]
set gate_rows [dict create]
set partition_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind [kind_of $master]
  set values [dict get $power $name]
  if {[dict exists $tree_cells $name]} {
    add "clock tree buffers and their wires" $values 1 $name
    continue
  }
  switch -- $kind {
    gate {
      add "clock gate copies" $values 1 $name
      set group [gate_key $name]
      if {![dict exists $gate_rows $group]} {
        dict set gate_rows $group {0 0 0 0 0}
      }
      lassign [dict get $gate_rows $group] copies open clock registers watts
      set gclk [pin_net $inst GCLK]
      set clk [pin_net $inst CLK]
      if {$gclk ne "NULL" && [dict exists $toggles [$gclk getName]]} {
        set open [expr {$open + [dict get $toggles [$gclk getName]]}]
      }
      if {$clk ne "NULL" && [dict exists $toggles [$clk getName]]} {
        set clock [expr {$clock + [dict get $toggles [$clk getName]]}]
      }
      dict set gate_rows $group [list [incr copies] $open $clock $registers [expr {$watts + [lindex $values 3]}]]
      dict set label $name [unit_of $name]
    }
    register {
      set clock [activity_of $inst CLK]
      set internal [lindex $values 0]
      set clock_part 0.0
      if {[dict exists $held_energy $master]} {
        set clock_part [expr {min($internal, [dict get $held_energy $master] * $clock)}]
      } else {
        give_up "no held register of cell $master to take its clock pin's energy from"
      }
      add "register clock pins" [list $clock_part 0 0 $clock_part] 1 $name
      add "register data and output" [list [expr {$internal - $clock_part}] [lindex $values 1] [lindex $values 2] \
        [expr {[lindex $values 3] - $clock_part}]] 0
      dict set label $name [unit_of $name]

      # gated or straight on a tree net
      set clk [pin_net $inst CLK]
      set gate ""
      if {$clk ne "NULL" && [dict exists $tree_nets [$clk getName]]} {
        set gate [dict get $tree_nets [$clk getName]]
      } elseif {$clk ne "NULL"} {
        set gate "?"
      }
      if {$gate ne "" && $gate ne "?"} {
        dict incr gate_registers [gate_key $gate]
      } else {
        set prefix [regsub {(\[[0-9]+\])*(\$.*)?$} [string map {\\ ""} $name] ""]
        if {$gate eq "?"} {
          set prefix "$prefix (clock not from a tree)"
        }
        if {![dict exists $register_rows $prefix]} {
          dict set register_rows $prefix {0 0 0 0 0}
        }
        lassign [dict get $register_rows $prefix] count watts clock_watts data clocks
        dict set register_rows $prefix [list [incr count] [expr {$watts + [lindex $values 3]}] \
          [expr {$clock_watts + $clock_part}] [expr {$data + [activity_of $inst Q]}] [expr {$clocks + $clock}]]
      }
    }
    block {
      if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        add "SRAM [string map {\\ ""} $name]" $values 1 $name
        lappend sram_names $name
        dict set label $name banks
      } elseif {[regexp {^(tap|fill|decap|antenna)} [regsub {^sg13g2_} $master ""]]} {
        add "fill, ties and antenna diodes" $values 1 $name
      } else {
        add "partitions as macros in this run" $values 1 $name
        lappend partition_insts $name
        dict set label $name partition
      }
    }
    default {
      if {[llength [$inst getITerms]] == 0 || [regexp {^sg13g2_(fill|decap|antenna|tie)} $master] || [output_net $inst] eq "NULL"} {
        add "fill, ties and antenna diodes" $values 1 $name
      }
    }
  }
}

# logic and repair cells: a cell counts to the unit of the nearest register, gate or SRAM
# that it drives, else to that of the nearest one driving it
proc logic_cell {inst} {
  set name [$inst getName]
  if {[dict exists $::tree_cells $name] || [dict exists $::label $name]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[kind_of $master] ni {logic buffer}} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(fill|decap|antenna|tie)} $master] && [output_net $inst] ne "NULL"}]
}

set frontier [dict keys $label]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    set inst [$block findInst $name]
    set unit [dict get $label $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [logic_cell [$driver getInst]]} {
          dict set label [[$driver getInst] getName] $unit
          lappend next [[$driver getInst] getName]
        }
      }
    }
  }
  set frontier $next
}
set frontier [dict keys $label]
while {[llength $frontier]} {
  set next {}
  foreach name $frontier {
    set inst [$block findInst $name]
    set unit [dict get $label $name]
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [logic_cell [$load getInst]]} {
        dict set label [[$load getInst] getName] $unit
        lappend next [[$load getInst] getName]
      }
    }
  }
  set frontier $next
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $tree_cells $name] || [kind_of $master] ni {logic buffer}} {
    continue
  }
  if {[regexp {^sg13g2_(fill|decap|antenna|tie)} $master] || [output_net $inst] eq "NULL"} {
    continue
  }
  set unit [expr {[dict exists $label $name] ? [dict get $label $name] : "ports only"}]
  if {[is_repair $name]} {
    add "repair buffers" [dict get $power $name] 1 $name
    dict incr repair_by_unit $unit
  } else {
    add "logic: $unit" [dict get $power $name] 1 $name
  }
}

# the partitions' own runs at the top, one copy each
set partition_power 0.0
if {$level ne $partition && [llength $partition_insts]} {
  set partition_report [readable [setting POWER_PARTITION_REPORT]]
  set channel [open $partition_report r]
  set text [read $channel]
  close $channel
  if {![regexp -line {^power_mw ([0-9.eE+-]+)$} $text -> partition_mw]} {
    give_up "no power_mw line in $partition_report"
  }
  set partition_power [expr {$partition_mw * 1e-3}]
  add "partitions, the partition's own run each" [list 0 0 0 [expr {[llength $partition_insts] * $partition_power}]] 0
}

# SRAM counts from the simulation's monitor; energies from the A_CLK tables of the Liberty
set channel [open $sram_lib r]
set text [read $channel]
close $channel
set start [string first "pin(A_CLK)" $text]
set end [string first "bus(A_DIN)" $text]
if {$start < 0 || $end < $start} {
  give_up "no A_CLK pin in $sram_lib"
}
set clock_text [string range $text $start $end]
set energy [dict create]
foreach {case condition} {
  read {A_MEN & !A_WEN & A_REN}
  write {A_MEN & A_WEN & !A_REN}
  idle_write {!A_MEN & A_WEN & !A_REN}
  idle_read {!A_MEN & !A_WEN & A_REN}
} {
  set pattern [string map [list CONDITION [string map {" " {\s*}} $condition]] \
    {when\s*:\s*"CONDITION"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(\s*([0-9.eE+-]+)\s*\)}]
  if {![regexp $pattern $clock_text -> value]} {
    give_up "no A_CLK power for \"$condition\" in $sram_lib"
  }
  dict set energy $case $value
}
if {![regexp -line {^\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;} $text -> sram_leakage_nw]} {
  give_up "no cell_leakage_power in $sram_lib"
}

set prefix "[string map {/ .} $scope]."
set counts [dict create]
set channel [open $sram_counts r]
while {[gets $channel line] >= 0} {
  if {![string match "POWER_SRAM *" $line]} {
    continue
  }
  if {![regexp {^POWER_SRAM (\S+) cycles (\d+) reads (\d+) writes (\d+) idle_write (\d+) idle_read (\d+) repeated (\d+) uncaptured (\d+) pending (\d+)$} \
      $line -> path cycles reads writes idle_write idle_read repeated uncaptured pending]} {
    close $channel
    give_up "unparsed monitor line in $sram_counts: $line"
  }
  if {[string first $prefix $path] != 0} {
    continue
  }
  set name [regsub {\.u_power_monitor$} [string range $path [string length $prefix] end] ""].u_macro
  dict set counts $name [list $cycles $reads $writes $idle_write $idle_read $repeated $uncaptured $pending]
}
close $channel

# report
proc mw {watts} {
  return [format %.3f [expr {1e3 * $watts}]]
}

set sum_groups 0.0
dict for {group values} $groups {
  set sum_groups [expr {$sum_groups + [lindex $values 4]}]
}
set total [expr {$total_power + [llength $partition_insts] * $partition_power}]

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "power of $level at the typical corner, groups of instances"
puts $report "database: $odb_file"
puts $report "parasitics: $spef_file"
puts $report "activity: $activity_file (scope $scope)"
puts $report "coverage: $coverage"
puts $report "SRAM counts: $sram_counts"
puts $report ""
puts $report [format "%-44s %7s %10s %10s %10s %10s %7s" group cells internal switching leakage total share]
proc group_rank {group} {
  foreach {pattern rank} {"clock tree*" 0 "clock gate*" 1 "register clock*" 2 "register data*" 3 "logic:*" 4 "repair*" 5
      "SRAM*" 6 "partitions*" 7} {
    if {[string match $pattern $group]} {
      return $rank
    }
  }
  return 8
}
set ranked {}
foreach group $group_order {
  lappend ranked [list [group_rank $group] $group]
}
foreach item [lsort -integer -index 0 $ranked] {
  set group [lindex $item 1]
  lassign [dict get $groups $group] cells internal switching leakage watts
  puts $report [format "%-44s %7d %10s %10s %10s %10s %6.1f%%" $group $cells [mw $internal] [mw $switching] [mw $leakage] \
    [mw $watts] [expr {100.0 * $watts / $total}]]
}
puts $report [format "%-44s %7s %10s %10s %10s %10s" "sum of the groups" "" "" "" "" [mw $sum_groups]]
puts $report [format "%-44s %7s %10s %10s %10s %10s" "total (timer's report, partitions added)" "" [mw $total_internal] \
  [mw $total_switching] [mw $total_leakage] [mw $total]]
set difference [expr {$total - $sum_groups}]
if {abs($difference) > 1e-3 * $total} {
  puts $report "difference of the groups from the total: [mw $difference] mW"
}
puts $report "sum of every instance's power from the timer: [mw $sum_total] mW"
puts $report "leakage total: [format %.4f [expr {1e3 * $total_leakage}]] mW"
puts $report ""

puts $report "register clock pins: estimated, each register's clock rate times the internal energy a clock"
puts $report "toggle of a held register of the same cell (data and output without a toggle, median):"
dict for {master value} $held_energy {
  puts $report [format "  %-20s %.4f pJ a clock toggle, from %d held registers" $master [expr {1e12 * $value}] \
    [llength [dict get $held $master]]]
}
puts $report ""

puts $report "clock gates by RTL gate, sorted by open share and register count"
puts $report [format "%-64s %6s %9s %10s %10s" gate copies "open" registers "gates mW"]
set rows {}
dict for {group values} $gate_rows {
  lassign $values copies open clock registers watts
  set share [expr {$clock > 0 ? double($open) / $clock : -1}]
  if {[dict exists $gate_registers $group]} {
    set registers [dict get $gate_registers $group]
    dict unset gate_registers $group
  }
  lappend rows [list $group $copies $share $registers $watts]
}
set rows [lsort -real -decreasing -index 2 [lsort -integer -decreasing -index 3 $rows]]
foreach row $rows {
  lassign $row group copies share registers watts
  puts $report [format "%-64s %6d %8s %10d %10s" $group $copies \
    [expr {$share < 0 ? "n/a" : [format %.1f%% [expr {100 * $share}]]}] $registers [mw $watts]]
}
if {[dict size $gate_registers]} {
  puts $report "registers behind gates that no gate row holds: $gate_registers"
}
puts $report ""

puts $report "ungated registers by RTL name, sorted by power (data toggles a clock edge in the last column)"
puts $report [format "%-64s %6s %10s %10s %8s" register count total "clock pins" "data"]
set rows {}
dict for {group values} $register_rows {
  lassign $values count watts clock_watts data clocks
  lappend rows [list $group $count $watts $clock_watts [expr {$clocks > 0 ? 2.0 * $data / $clocks : 0}]]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row group count watts clock_watts rate
  puts $report [format "%-64s %6d %10s %10s %8.3f" $group $count [mw $watts] [mw $clock_watts] $rate]
}
puts $report ""

if {[dict size $repair_by_unit]} {
  puts $report "repair buffers by the unit of their cone (cells): [join [lmap {key value} $repair_by_unit {format "%s %d" $key $value}] {, }]"
  puts $report ""
}

puts $report "SRAMs: the timer's figure beside the A_CLK energies of the Liberty times the monitor's counts"
puts $report [format "A_CLK energy a cycle (pJ): read %s, write %s, idle with A_WEN high %s, idle with A_REN high %s; leakage %s nW" \
  [dict get $energy read] [dict get $energy write] [dict get $energy idle_write] [dict get $energy idle_read] $sram_leakage_nw]
puts $report [format "%-40s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" instance cycles reads writes idle repeated \
  uncaptured "read mW" "write mW" "idle mW" "sum mW" "timer mW"]
set missing {}
foreach name $sram_names {
  set plain [string map {\\ ""} $name]
  if {![dict exists $counts $plain]} {
    lappend missing $plain
    continue
  }
  lassign [dict get $counts $plain] cycles reads writes idle_write idle_read repeated uncaptured pending
  set read_watts [expr {1e-12 * [dict get $energy read] * $reads / $seconds}]
  set write_watts [expr {1e-12 * [dict get $energy write] * $writes / $seconds}]
  set idle_watts [expr {1e-12 * ([dict get $energy idle_write] * $idle_write + [dict get $energy idle_read] * $idle_read) / $seconds}]
  set sum [expr {$read_watts + $write_watts + $idle_watts + 1e-9 * $sram_leakage_nw}]
  puts $report [format "%-40s %8d %8d %8d %8d %8d %8d %8s %8s %8s %8s %8s" $plain $cycles $reads $writes \
    [expr {$idle_write + $idle_read}] $repeated $uncaptured [mw $read_watts] [mw $write_watts] [mw $idle_watts] [mw $sum] \
    [mw [lindex [dict get $power $name] 3]]]
}
puts $report ""
puts $report [format "power_mw %.4f" [expr {1e3 * $total}]]
close $report

# every instance with its group, for comparison with other tools' tables
set channel [open [file rootname $report_file]_instances.tsv w]
puts $channel "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set group [expr {[info exists group_of($name)] ? $group_of($name) : "none"}]
  puts $channel [join [concat [list [string map {\\ ""} $name] [[$inst getMaster] getName] $group] [dict get $power $name]] \t]
}
close $channel

if {[llength $missing]} {
  give_up "no monitor counts for [join $missing {, }] in $sram_counts"
}
puts [format "%s: total %s mW, groups %s mW, leakage %s mW" $check [mw $total] [mw $sum_groups] [mw $total_leakage]]
puts "PASS $check"

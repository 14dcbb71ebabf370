source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

# one corner a session: with several loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the top
set corner $::env(FLOW_CORNER)
set stage 8_final
if {[info exists ::env(FLOW_VIEWS_FROM)]} {
  set stage $::env(FLOW_VIEWS_FROM)
}

# constraints without the board's driving cell, which would count into every arc
set sdc_root [file dirname [file dirname $::env(FLOW_SDC)]]
set copy $flow_dir/views_sdc
file mkdir $copy/constraints $copy/build/longlife
foreach path [glob $sdc_root/constraints/*.sdc] {
  set input [open $path r]
  set output [open $copy/constraints/[file tail $path] w]
  while {[gets $input line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
file copy -force $sdc_root/build/longlife/longlife.sdc $copy/build/longlife/longlife.sdc

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
lassign [dict get $corner_liberty $corner] cells sram
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_$sram.lib
read_db $flow_dir/$stage.odb

# the corner's own parasitics ahead of the constraints, as the sign-off timing reads them
source $flow_root/extraction.tcl
set spef [corner_spef $flow_dir/$stage $corner]
check_corner_spef $spef $corner
read_spef $spef
read_sdc $copy/constraints/[file tail $::env(FLOW_SDC)]
set rc_corner $corner
source $flow_root/rc.tcl

set views $flow_dir/views
file mkdir $views
write_timing_model -library_name ${flow_level}_$cells $views/${flow_level}_$cells.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$flow_level.lef
}
puts "views: ${flow_level}_$cells.lib from $stage"

# clock arrivals inside the block from its clock port at the slow corner, with the slew
# that the top's tree gives the pin, for the top to line the block's sinks up with its own
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set_input_transition $block_clock_slew [get_ports $trunk_clock]
  set gates {}
  set registers {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[string match $clock_gate_pattern $name]} {
      lappend gates [get_property [get_pins [$iterm getName]] arrival_max_rise]
    } elseif {![regexp {^sg13g2_(buf|inv)_} $name]} {
      lappend registers [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
  }
  if {[llength $registers] == 0 || [llength $gates] == 0} {
    error "views: no clocked registers or gates in $flow_level"
  }
  set channel [open $views/${flow_level}_clock.txt w]
  puts $channel "# late clock arrivals from the $trunk_clock port at the slow corner with $block_clock_slew ns at the pin, written by flow/views.tcl"
  puts $channel [format "gates_first %.4f" [tcl::mathfunc::min {*}$gates]]
  puts $channel [format "registers_mean %.4f" [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
  puts $channel [format "registers_last %.4f" [tcl::mathfunc::max {*}$registers]]
  close $channel
  puts "views: clock arrivals from [llength $registers] registers and [llength $gates] gates"
}

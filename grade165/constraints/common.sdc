# margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# after clock tree synthesis the flow reads the file again with clock_tree_built set
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# long-life derates and limits
source [file join [file dirname $sdc_dir] build longlife longlife.sdc]

# board
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# the flow's hold repair runs with two corners loaded, where the reference register of the
# budgets is another than in a session of one corner; it sets output_hold_margin to ask
# the outputs for that much more hold. flat across the hierarchy the reference register
# may sit in a partition, which shares less of its clock path with the top's registers;
# the flow's last repair sets output_setup_margin to ask the outputs for that much more
# setup
proc port_budget {outside budget patterns} {
  set sides {}
  foreach port [get_ports $patterns] {
    dict lappend sides [get_property $port direction] $port
  }
  set output_hold [expr {[info exists ::output_hold_margin] ? $::output_hold_margin : 0}]
  set output_setup [expr {[info exists ::output_setup_margin] ? $::output_setup_margin : 0}]
  foreach {direction command hold setup} [list input set_input_delay 0 0 output set_output_delay [expr {-$output_hold}] $output_setup] {
    if {[dict exists $sides $direction]} {
      $command {*}$outside -max [expr {$budget + $setup}] [dict get $sides $direction]
      $command {*}$outside -min $hold [dict get $sides $direction]
    }
  }
}

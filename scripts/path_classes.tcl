# paths of one level, or of the top with its partition copies, at one corner and mode, for
# the grouping of scripts/path_classes.py
set scope $::env(CLASS_SCOPE)
set corner $::env(CLASS_CORNER)
set mode $::env(CLASS_MODE)
set constraints $::env(CLASS_CONSTRAINTS)
set report_file $::env(CLASS_REPORT)
set setup_window $::env(CLASS_SETUP_WINDOW)
set hold_window $::env(CLASS_HOLD_WINDOW)
set_thread_count 4

proc give_up {message} {
  puts "MISS $message"
  puts "FAIL path classes $::scope $::corner $::mode"
  exit 1
}

proc run {args} {
  if {[catch {uplevel #0 $args} result]} {
    give_up "[lindex $args 0]: $result"
  }
  return $result
}

proc readable {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    give_up "missing or empty $path"
  }
  return $path
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow extraction.tcl]

# kit views of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cells sram_corner
run read_liberty [readable $kit/sg13g2_stdcell/lib/$cells.lib]
run read_liberty [readable $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib]

# netlists and parasitics
switch $scope {
  partition {
    run read_verilog [readable $::env(CLASS_PARTITION_NETLIST)]
    run link_design sector_engine
    set spef [readable $::env(CLASS_PARTITION_SPEF)]
    run check_corner_spef $spef $corner
    run read_spef $spef
    set top sector_engine
  }
  top {
    run read_liberty [readable $::env(CLASS_PARTITION_VIEW)]
    run read_verilog [readable $::env(CLASS_TOP_NETLIST)]
    run link_design roif
    set spef [readable $::env(CLASS_TOP_SPEF)]
    run check_corner_spef $spef $corner
    run read_spef $spef
    set top roif
  }
  flat {
    run read_verilog [readable $::env(CLASS_TOP_NETLIST)]
    run read_verilog [readable $::env(CLASS_PARTITION_NETLIST)]
    run link_design roif
    set spef [readable $::env(CLASS_TOP_SPEF)]
    run check_corner_spef $spef $corner
    run read_spef $spef
    set partition_spef [readable $::env(CLASS_PARTITION_SPEF)]
    run check_corner_spef $partition_spef $corner
    foreach copy {u_engine0 u_engine1 u_engine2 u_engine3} {
      run read_spef -path $copy $partition_spef
    }
    set top roif
  }
  placed {
    # a database before routing, with the flow's wire estimates of the slow corner
    if {[info exists ::env(CLASS_PARTITION_VIEW)] && $::env(CLASS_PARTITION_VIEW) ne ""} {
      run read_liberty [readable $::env(CLASS_PARTITION_VIEW)]
    }
    run read_db [readable $::env(CLASS_ODB)]
    set top [[[ord::get_db] getChip] getBlock]
    set top [$top getName]
  }
  default {
    give_up "unknown scope $scope"
  }
}

# constraints after the parasitics, as the sign-off timing reads them
# a placement ahead of the tree is timed with ideal clocks
set ::clock_tree_built [expr {!([info exists ::env(CLASS_IDEAL)] && $::env(CLASS_IDEAL))}]
run read_sdc [readable [file join $constraints ${top}_$mode.sdc]]
if {$scope eq "placed"} {
  set ::rc_corner $corner
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow rc.tcl]
  run estimate_parasitics -placement
}

# one path an endpoint, with the clock network delays and every pin's fanout
set report [open $report_file w]
puts $report "path classes: $scope $corner $mode, constraints $constraints"
foreach {side window} [list max $setup_window min $hold_window] {
  with_output_to_variable text [list report_checks -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $window -format full_clock -fields {fanout input_pin} \
    -digits 3 -no_line_splits]
  puts $report "=== $side"
  puts $report $text
}
close $report
puts "path classes: $scope $corner $mode written to $report_file"

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

set handoff $::env(FLOW_HANDOFF_DIR)
file mkdir $handoff
set stage 8_final
source [file join $flow_root extraction.tcl]

proc corner_name {corner} {
  return [lindex [dict get $::corner_liberty $corner] 0]
}

proc spef_file {corner} {
  return $::handoff/${::flow_level}_[corner_name $corner].spef
}

# parasitics of one corner ahead of the constraints, as the sign-off timing reads them;
# the budgets' reference register is picked from the clock arrivals when the constraints
# are read, so this order sets the port budgets
proc read_corner_spef {corner {scene ""}} {
  set file [spef_file $corner]
  check_corner_spef $file $corner
  if {$scene eq ""} {
    read_spef $file
  } else {
    read_spef -corner $scene $file
  }
}

# kit and partition liberty of one corner; the partitions' views carry the kit's corner names
proc read_corner_liberty {corner {scene ""}} {
  lassign [dict get $::corner_liberty $corner] cells sram
  set files [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib \
    $::kit/sg13g2_sram/lib/${::sram_master}_$sram.lib]
  foreach lib $::block_libs(slow) {
    set view [string map [list _[corner_name slow].lib _$cells.lib] $lib]
    if {$corner ne "slow" && $view eq $lib} {
      error "handoff: no $corner view beside $lib"
    }
    lappend files $view
  }
  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

# a line a port and a line a cell, with the net on every pin, supplies included
proc net_name {net} {
  if {$net eq "NULL"} {
    return -
  }
  return [$net getName]
}

proc connection_table {} {
  set block [ord::get_db_block]
  set lines {}
  foreach port [$block getBTerms] {
    lappend lines [list port [$port getName] [$port getIoType] [net_name [$port getNet]]]
  }
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      lappend pins [[$iterm getMTerm] getName] [net_name [$iterm getNet]]
    }
    lappend lines [list cell [$inst getName] [[$inst getMaster] getName] {*}[lsort -stride 2 -index 0 $pins]]
  }
  return [lsort $lines]
}

switch $::env(FLOW_STEP) {
  netlist {
    # the sign-off's lvs holds the stream to the final def read over these lef files, so
    # the netlist for lvs is written from that same read, every cell kept
    foreach lef [concat [list $tech_lef $cell_lef $sram_lef] $block_lefs] {
      read_lef $lef
    }
    set connections $flow_dir/handoff_connections.txt
    if {![info exists ::env(FLOW_PG_NETLIST)]} {
      read_def $flow_dir/$stage.def
      # fill cells carry no logic and stay out of the netlist for timing
      write_verilog -remove_cells $fill_cells $handoff/$flow_level.v
      write_verilog -include_pwr_gnd $handoff/${flow_level}_pg.v
      set output [open $connections w]
      puts $output [join [connection_table] \n]
      close $output
      puts "handoff: netlists of $flow_level from $stage.def"
    } else {
      # read the netlist for lvs back and hold it to the def, port by port and pin by pin
      set netlist $::env(FLOW_PG_NETLIST)
      read_verilog $netlist
      link_design $flow_level
      set input [open $connections r]
      set expected [dict create]
      foreach line [split [string trimright [read $input] \n] \n] {
        dict set expected [lrange $line 0 1] $line
      }
      close $input
      if {[dict size $expected] == 0} {
        error "handoff: $connections holds no port or cell"
      }
      set found [dict create]
      foreach line [connection_table] {
        dict set found [lrange $line 0 1] $line
      }
      set differences {}
      dict for {key line} $expected {
        if {![dict exists $found $key]} {
          lappend differences [list "only in $stage.def:" $line]
        } elseif {[dict get $found $key] ne $line} {
          lappend differences [list "$stage.def:" $line "netlist:" [dict get $found $key]]
        }
      }
      dict for {key line} $found {
        if {![dict exists $expected $key]} {
          lappend differences [list "only in the netlist:" $line]
        }
      }
      foreach difference [lrange $differences 0 9] {
        foreach {source line} $difference {
          puts "handoff: $source [string range $line 0 299]"
        }
      }
      if {[llength $differences] > 0} {
        error "handoff: $netlist differs from $stage.def at [llength $differences] ports or cells"
      }
      set pins [tcl::mathop::+ {*}[lmap line [dict values $found] {expr {([llength $line] - 3) / 2}}]]
      puts "handoff: $netlist matches $stage.def in [dict size $found] ports and cells and $pins pins"
    }
  }
  abstract {
    read_db $flow_dir/$stage.odb
    write_abstract_lef -bloat_occupied_layers $handoff/$flow_level.lef
    puts "handoff: abstract of $flow_level from $stage"
  }
  parasitics {
    # the final stage's own extraction corners, under the hand-off names
    foreach corner [dict keys $corner_liberty] {
      set file [corner_spef $flow_dir/$stage $corner]
      check_corner_spef $file $corner
      file copy -force $file [spef_file $corner]
    }
    puts "handoff: parasitics of $flow_level from $stage at [join [dict keys $corner_liberty] {, }]"
  }
  constraints {
    # one corner a session, as the sign-off timing reads the constraints: every port budget
    # counts from the register that a session of that corner picks. a port delay holds one
    # reference register whatever its -min and -max lines name, so each corner has a file
    set mode $::env(FLOW_MODE)
    set corner $::env(FLOW_CORNER)
    # the modes' own case analysis on scan enable and test mode, which the flow leaves free
    set scan_pins_free 0
    read_corner_liberty $corner
    read_db $flow_dir/$stage.odb
    read_corner_spef $corner
    read_sdc [file join [file dirname $::env(FLOW_SDC)] ${flow_level}_$mode.sdc]
    set sdc_file $handoff/${flow_level}_${mode}_[corner_name $corner].sdc
    write_sdc -digits 4 $sdc_file

    # the writer names the session's library in set_driving_cell
    set input [open $sdc_file r]
    set text [read $input]
    close $input
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set output [open $sdc_file w]
    puts -nonewline $output $text
    close $output
    puts "handoff: constraints of $flow_level in $mode at $corner"
  }
  timing_model {
    # one corner a session, on the corner's own parasitics and the constraints without the
    # board's driving cell, as the partition's own views are written
    set corner $::env(FLOW_CORNER)
    set sdc_root [file dirname [file dirname $::env(FLOW_SDC)]]
    set copy $flow_dir/handoff_sdc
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

    read_corner_liberty $corner
    read_db $flow_dir/$stage.odb
    read_corner_spef $corner
    read_sdc $copy/constraints/[file tail $::env(FLOW_SDC)]
    set library ${flow_level}_[corner_name $corner]
    write_timing_model -library_name $library $handoff/$library.lib
    puts "handoff: $library.lib from $stage"
  }
  default {
    error "handoff: FLOW_STEP is netlist, abstract, parasitics, constraints or timing_model"
  }
}

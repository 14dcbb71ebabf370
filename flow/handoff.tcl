source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

set handoff $::env(FLOW_HANDOFF_DIR)
file mkdir $handoff
set stage 8_final
set rcx_rules [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]

proc corner_name {corner} {
  return [lindex [dict get $::corner_liberty $corner] 0]
}

proc spef_file {corner} {
  return $::handoff/${::flow_level}_[corner_name $corner].spef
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
    read_db $flow_dir/$stage.odb
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [spef_file typ]

    # the sign-off timing reads the slow corner with the capacitance 12% over the nominal
    # extraction and the fast corner 12% under it, and states that scale in the unit line,
    # so the slow and fast files are the nominal one with that line changed
    set input [open [spef_file typ] r]
    set text [read $input]
    close $input
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set scaled $text
      if {[regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled] != 1} {
        error "handoff: no unit line *C_UNIT 1 PF in [spef_file typ]"
      }
      set output [open [spef_file $corner] w]
      puts -nonewline $output $scaled
      close $output
    }
    puts "handoff: parasitics of $flow_level from $stage at [join [dict keys $corner_liberty] {, }]"
  }
  constraints {
    set mode $::env(FLOW_MODE)
    # the modes' own case analysis on scan enable and test mode, which the flow leaves free
    set scan_pins_free 0
    set picks $flow_dir/handoff_picks
    file mkdir $picks
    if {[info exists ::env(FLOW_CORNER)]} {
      # one corner alone, as the flow's and the sign-off's timing sessions read the
      # constraints: the register that each port budget counts from at that corner
      set corner $::env(FLOW_CORNER)
      read_corner_liberty $corner
      read_db $flow_dir/$stage.odb
      read_spef [spef_file $corner]
      read_sdc [file join [file dirname $::env(FLOW_SDC)] ${flow_level}_$mode.sdc]
      write_sdc -digits 4 $picks/${flow_level}_${mode}_$corner.sdc
      puts "handoff: port budgets of $flow_level in $mode at $corner"
    } else {
      # every corner in one session, and the constraints read after the parasitics
      set corners [dict keys $corner_liberty]
      define_corners {*}$corners
      foreach corner $corners {
        read_corner_liberty $corner $corner
      }
      read_db $flow_dir/$stage.odb
      foreach corner $corners {
        read_spef -corner $corner [spef_file $corner]
      }
      read_sdc [file join [file dirname $::env(FLOW_SDC)] ${flow_level}_$mode.sdc]
      set sdc_file $handoff/${flow_level}_$mode.sdc
      write_sdc -digits 4 $sdc_file

      # with several corners loaded the port budgets count from a register picked over all of
      # them, and the writer names the slow library in set_driving_cell. the maximum budgets,
      # which setup reads at the slow corner, count from the register that a session of the
      # slow corner picks, and the minimum budgets, which hold reads at the fast corner, from
      # the fast corner's, as the sign-off timing reads them one corner a session
      set reference_rule {-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]}
      foreach {corner side} {slow max fast min} {
        set input [open $picks/${flow_level}_${mode}_$corner.sdc r]
        foreach line [split [read $input] \n] {
          if {[regexp {^set_(input|output)_delay } $line] && [string match "* -$side *" $line]
              && [regexp -- $reference_rule $line -> clock pin]} {
            if {[info exists pick($side,$clock)] && $pick($side,$clock) ne $pin} {
              error "handoff: two reference registers of $clock at $corner"
            }
            set pick($side,$clock) $pin
          }
        }
        close $input
      }
      set input [open $sdc_file r]
      set lines {}
      set moved 0
      foreach line [split [read $input] \n] {
        regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
        if {[regexp {^set_(input|output)_delay } $line] && [regexp -- $reference_rule $line -> clock pin]} {
          set side [expr {[string match "* -max *" $line] ? "max" : [string match "* -min *" $line] ? "min" : ""}]
          if {$side eq "" || ![info exists pick($side,$clock)]} {
            error "handoff: no reference register at one corner for: $line"
          }
          set line [string map [list "\{$pin\}" "\{$pick($side,$clock)\}"] $line]
          incr moved [expr {$pin ne $pick($side,$clock)}]
        }
        lappend lines $line
      }
      close $input
      set output [open $sdc_file w]
      puts -nonewline $output [join $lines \n]
      close $output
      puts "handoff: constraints of $flow_level in $mode, $moved port budgets moved to the reference register of one corner"
    }
  }
  timing_model {
    # one corner a session, from the constraints without the board's driving cell, as
    # the partition's own views are written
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
    read_sdc $copy/constraints/[file tail $::env(FLOW_SDC)]
    read_spef [spef_file $corner]
    set library ${flow_level}_[corner_name $corner]
    write_timing_model -library_name $library $handoff/$library.lib
    puts "handoff: $library.lib from $stage"
  }
  default {
    error "handoff: FLOW_STEP is netlist, abstract, parasitics, constraints or timing_model"
  }
}

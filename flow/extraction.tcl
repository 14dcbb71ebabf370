# extraction corners after routing, made as the sign-off timing makes them for this kit
# (plan, section Corners): one extraction with the platform's extraction rules and the
# technology LEF's resistance of each cut, written at nominal for the typical corner and
# with the capacitance scaled by the unit line for the slow and the fast corner. Resistance
# is not scaled. Every timing session after routing reads its corner's own file.
set ::extraction_rules [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]
set ::extraction_scale {slow 1.12 typ 1 fast 0.88}

# resistance of each cut layer in the technology LEF, in ohm a cut
proc lef_cut_resistance {lef} {
  set channel [open $lef r]
  set cuts [dict create]
  set layer ""
  set cut 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      if {$cut && ![dict exists $cuts $layer]} {
        close $channel
        error "extraction: cut layer $layer has no resistance in $lef"
      }
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $channel
  if {[dict size $cuts] == 0} {
    error "extraction: no cut layer with a resistance in $lef"
  }
  return $cuts
}

# file of one corner's parasitics
proc corner_spef {prefix corner} {
  if {![dict exists $::extraction_scale $corner]} {
    error "extraction: no corner $corner, only [dict keys $::extraction_scale]"
  }
  return $prefix.$corner.spef
}

# extracts the open database and writes PREFIX.CORNER.spef for every corner. The set-up's
# wire values (rc.tcl) set the cuts' resistance for the estimates; the extraction reads
# the LEF's instead, and the set-up's values are put back after it
proc extract_corners {prefix} {
  set tech [ord::get_db_tech]
  set kept [dict create]
  dict for {name ohms} [lef_cut_resistance $::tech_lef] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "extraction: no layer $name in the database"
    }
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  if {![info exists ::extraction_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner_defined 1
  }
  extract_parasitics -ext_model_file $::extraction_rules
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
  set nominal [corner_spef $prefix typ]
  write_spef $nominal
  set channel [open $nominal r]
  set text [read $channel]
  close $channel
  dict for {corner scale} $::extraction_scale {
    if {$corner eq "typ"} {
      continue
    }
    set scaled $text
    if {[regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled] != 1} {
      error "extraction: no unit line *C_UNIT 1 PF in $nominal"
    }
    set channel [open [corner_spef $prefix $corner] w]
    puts -nonewline $channel $scaled
    close $channel
  }
  puts "extraction: $prefix at [join [lmap {corner scale} $::extraction_scale {format "%s x%s" $corner $scale}] {, }]"
}

# a file read for a corner must carry that corner's capacitance unit
proc check_corner_spef {file corner} {
  if {![file isfile $file]} {
    error "extraction: no file $file for the $corner corner"
  }
  set channel [open $file r]
  set unit ""
  for {set count 0} {$count < 60 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+PF\s*$} $line -> unit]} {
      break
    }
  }
  close $channel
  if {$unit eq ""} {
    error "extraction: no capacitance unit line in $file"
  }
  set scale [dict get $::extraction_scale $corner]
  if {abs($unit - $scale) > 1e-6} {
    error "extraction: $file reads capacitance at $unit pF a unit, the $corner corner at $scale"
  }
}

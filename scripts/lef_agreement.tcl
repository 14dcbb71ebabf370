# usage: tclsh scripts/lef_agreement.tcl KIT_TECH_LEF PLATFORM_TECH_LEF [REPORT]

set check "lef agreement"

proc give_up {message} {
  puts "MISS $message"
  puts "FAIL $::check"
  exit 1
}

if {[llength $argv] < 2} {
  give_up "usage: lef_agreement.tcl KIT_TECH_LEF PLATFORM_TECH_LEF \[REPORT\]"
}
lassign $argv kit_lef platform_lef report_file

# the trunk's layers and every layer and cut of the two grids, Metal1 rails to TopMetal2
set layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set layer_keys {TYPE DIRECTION PITCH WIDTH MAXWIDTH SPACING SPACINGTABLE ENCLOSURE RESISTANCE}
set cuts {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set rule_keys {ENCLOSURE RECT SPACING RESISTANCE}

# differences that are known, each with the reason it does not reach the trunk or the grids;
# a listed difference that is gone fails too, so that the list stays true
set known {
  {TopMetal1 PITCH
    "track pitch only: no signal is routed on TopMetal1 and both grids set their own strap pitch"}
  {TopMetal2 SPACINGTABLE
    "the kit's wide-line rule TM2.bR, which the layout's tools do not see; the grid keeps TopMetal2 at 4 um and the project measures the rule on the GDS"}
  {viarule:TopVia1 ENCLOSURE
    "enclosure of the generated Metal5 to TopMetal1 arrays; the layout draws the platform's, and the final GDS of both levels passed the kit's DRC deck"}
  {viarule:TopVia2 ENCLOSURE
    "enclosure of the generated TopMetal1 to TopMetal2 arrays; the layout draws the platform's, and the final GDS of both levels passed the kit's DRC deck"}
}

proc read_text {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return [regsub -all -line {#.*$} $text ""]
}

# numbers in one form, so that 0.20 and 0.2 or 4 and 4.0 compare equal
proc normal {statement} {
  set words {}
  foreach word [regexp -all -inline {\S+} $statement] {
    if {[string is double -strict $word]} {
      set word [format %g $word]
    }
    lappend words $word
  }
  return [join $words " "]
}

# statements of one block by keyword; repeated keywords are kept in order
proc statements {body keys} {
  set found [dict create]
  foreach statement [split $body ";"] {
    set statement [normal $statement]
    if {$statement eq ""} {
      continue
    }
    set key [lindex $statement 0]
    if {$key in $keys} {
      dict lappend found $key [lrange $statement 1 end]
    }
  }
  return $found
}

proc layer_block {text path layer} {
  if {![regexp "\nLAYER\\s+$layer\\s*\n(.*?)\nEND\\s+$layer\\s*\n" $text -> body]} {
    give_up "no layer $layer in $path"
  }
  return $body
}

# generated via rules by the cut layer they draw, since the two LEFs name them apart
proc via_rules {text path} {
  set rules [dict create]
  set name ""
  foreach line [split $text \n] {
    if {[regexp -nocase {^\s*VIARULE\s+(\S+)\s+GENERATE} $line -> found]} {
      set name $found
      set body ""
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
      set cut ""
      set parts [dict create]
      set layer ""
      foreach statement [split $body ";"] {
        set statement [normal $statement]
        if {$statement eq ""} {
          continue
        }
        if {[lindex $statement 0] eq "LAYER"} {
          set layer [lindex $statement 1]
          continue
        }
        if {[lindex $statement 0] eq "RECT"} {
          set cut $layer
        }
        if {[lindex $statement 0] in $::rule_keys} {
          dict lappend parts [lindex $statement 0] "$layer [lrange $statement 1 end]"
        }
      }
      if {$cut eq ""} {
        give_up "via rule $name in $path has no cut"
      }
      dict set rules $cut $parts
      set name ""
      continue
    }
    append body $line \n
  }
  return $rules
}

set kit_text [read_text $kit_lef]
set platform_text [read_text $platform_lef]

# properties of both files, keyed layer and keyword
set compared {}
foreach layer $layers {
  set kit_props [statements [layer_block $kit_text $kit_lef $layer] $layer_keys]
  set platform_props [statements [layer_block $platform_text $platform_lef $layer] $layer_keys]
  if {![dict exists $kit_props WIDTH] && ![dict exists $kit_props RESISTANCE]} {
    give_up "layer $layer of $kit_lef has neither WIDTH nor RESISTANCE"
  }
  foreach key $layer_keys {
    set kit_value [expr {[dict exists $kit_props $key] ? [dict get $kit_props $key] : "none"}]
    set platform_value [expr {[dict exists $platform_props $key] ? [dict get $platform_props $key] : "none"}]
    if {$kit_value eq "none" && $platform_value eq "none"} {
      continue
    }
    lappend compared [list $layer $key $kit_value $platform_value]
  }
}
set kit_rules [via_rules $kit_text $kit_lef]
set platform_rules [via_rules $platform_text $platform_lef]
foreach cut $cuts {
  foreach {rules path} [list $kit_rules $kit_lef $platform_rules $platform_lef] {
    if {![dict exists $rules $cut]} {
      give_up "no generated via rule for $cut in $path"
    }
  }
  foreach key $rule_keys {
    set kit_value [expr {[dict exists $kit_rules $cut $key] ? [dict get $kit_rules $cut $key] : "none"}]
    set platform_value [expr {[dict exists $platform_rules $cut $key] ? [dict get $platform_rules $cut $key] : "none"}]
    if {$kit_value eq "none" && $platform_value eq "none"} {
      continue
    }
    lappend compared [list viarule:$cut $key $kit_value $platform_value]
  }
}

# verdict
set failures 0
set lines {}
set differing {}
foreach entry $compared {
  lassign $entry layer key kit_value platform_value
  if {$kit_value eq $platform_value} {
    lappend lines [format "same  %-18s %-13s %s" $layer $key [join $kit_value ", "]]
    continue
  }
  lappend differing "$layer $key"
  set reason ""
  foreach item $known {
    if {[lindex $item 0] eq $layer && [lindex $item 1] eq $key} {
      set reason [lindex $item 2]
    }
  }
  if {$reason eq ""} {
    puts "MISS $layer $key differs: kit [join $kit_value ", "], platform [join $platform_value ", "]"
    incr failures
    lappend lines [format "DIFF  %-18s %-13s kit %s; platform %s" $layer $key [join $kit_value ", "] [join $platform_value ", "]]
  } else {
    puts "known $layer $key: kit [join $kit_value ", "], platform [join $platform_value ", "]"
    lappend lines [format "known %-18s %-13s kit %s; platform %s; %s" $layer $key [join $kit_value ", "] \
      [join $platform_value ", "] $reason]
  }
}
foreach item $known {
  if {"[lindex $item 0] [lindex $item 1]" ni $differing} {
    puts "MISS [lindex $item 0] [lindex $item 1] is listed as a known difference but agrees"
    incr failures
  }
}

if {$report_file ne ""} {
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report "technology LEF of the kit ($kit_lef) against the platform's ($platform_lef)"
  puts $report ""
  puts $report [join $lines \n]
  close $report
}

set same [expr {[llength $compared] - [llength $differing]}]
puts "lef agreement: [llength $compared] properties of [llength $layers] layers and [llength $cuts] via rules, $same the same,\
  [llength $differing] different, [llength $known] of them known"
if {$failures > 0} {
  puts "FAIL $check"
  exit 1
}
puts "PASS $check"

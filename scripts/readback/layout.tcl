# the hand-off abstract and timing models held to the final database, and the database's
# pins and layers written out for the stream's check
set level $::env(READBACK_LEVEL)
set failures 0

proc miss {message} {
  global failures
  puts "MISS $message"
  incr failures
}

proc give_up {message} {
  puts "MISS $message"
  puts "FAIL readback layout $::level"
  exit 1
}

proc run {args} {
  if {[catch {uplevel #0 $args} result]} {
    give_up "[lindex $args 0]: $result"
  }
  return $result
}

set odb_file $::env(READBACK_ODB)
set lef_file $::env(READBACK_LEF)
set facts_file $::env(READBACK_FACTS)
set supply_layer $::env(READBACK_SUPPLY_LAYER)
set models $::env(READBACK_MODELS)
foreach path [concat [list $odb_file $lef_file] [dict values $models]] {
  if {![file isfile $path] || [file size $path] == 0} {
    give_up "missing or empty $path"
  }
}

run read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  give_up "$odb_file holds no block $level"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# shapes as {layer xmin ymin xmax ymax} in microns from the die's lower left corner
proc box_item {layer box} {
  list $layer [um [expr {[$box xMin] - $::x0}]] [um [expr {[$box yMin] - $::y0}]] \
    [um [expr {[$box xMax] - $::x0}]] [um [expr {[$box yMax] - $::y0}]]
}

proc bterm_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_item [[$box getTechLayer] getName] $box]
    }
  }
  return [lsort $boxes]
}

proc mterm_boxes {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set item [list [$layer getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      lappend boxes $item
    }
  }
  return [lsort $boxes]
}

# abstract
run read_lef $lef_file
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  give_up "$lef_file has no macro $level"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  miss "abstract is [um [$master getWidth]] x [um [$master getHeight]] um, the die [um [$die dx]] x [um [$die dy]] um"
} else {
  puts "ok   abstract size [um [$master getWidth]] x [um [$master getHeight]] um"
}

set signal_pins 0
set supply_boxes 0
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    miss "pin $name is not in the abstract"
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    miss "pin $name is [$mterm getSigType] [$mterm getIoType] in the abstract, [$bterm getSigType] [$bterm getIoType] in the database"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    # supply pins are the grid's straps on the level's top grid layer
    set straps {}
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
          lappend straps [box_item $supply_layer $box]
        }
      }
    }
    set boxes [mterm_boxes $mterm]
    if {[llength $boxes] == 0} {
      miss "supply pin $name has no shape in the abstract"
    }
    foreach item $boxes {
      lassign $item layer xmin ymin xmax ymax
      if {$layer ne $supply_layer} {
        miss "supply pin $name has a shape on $layer, not on the grid layer $supply_layer"
        continue
      }
      set inside 0
      foreach strap $straps {
        lassign $strap - sxmin symin sxmax symax
        if {$xmin >= $sxmin && $ymin >= $symin && $xmax <= $sxmax && $ymax <= $symax} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        miss "supply pin $name shape $item lies on no $supply_layer strap of the database"
      }
      incr supply_boxes
    }
    continue
  }
  incr signal_pins
  set wanted [bterm_boxes $bterm]
  set found [mterm_boxes $mterm]
  if {$wanted ne $found} {
    miss "pin $name is $found in the abstract, $wanted in the database"
  } else {
    incr matched
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    miss "abstract pin [$mterm getName] is not in the database"
  }
}
puts "ok   $matched of $signal_pins signal pins equal in the abstract, $supply_boxes supply shapes on $supply_layer straps"

# the database's layers: wires, grid and pins
set used {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        dict set used [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}
set blocked {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    dict set blocked [[$box getTechLayer] getName] 1
  }
}
foreach layer [dict keys $used] {
  if {![dict exists $blocked $layer]} {
    miss "the database draws on $layer, which the abstract neither blocks nor pins"
  }
}
puts "ok   database layers [lsort [dict keys $used]], abstract obstructions [lsort [dict keys $blocked]]"

# timing models: the corner's operating point and the database's ports
foreach {corner path} $models {
  set channel [open $path r]
  set head [read $channel 4000]
  close $channel
  if {![regexp {library \(\s*"?([^")\s]+)"?\s*\)} $head -> library]} {
    miss "$path names no library"
    continue
  }
  if {![regexp {_(\d)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees]} {
    give_up "corner $corner names no voltage and temperature"
  }
  set voltage "$volts.$decimals"
  set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> nominal_voltage]
      || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> nominal_temperature]
      || abs($nominal_voltage - $voltage) > 1e-6 || abs($nominal_temperature - $temperature) > 1e-6} {
    miss "$path is not at $voltage V and $temperature C"
  }
  run read_liberty $path
  set directions {}
  foreach pin [get_lib_pins $library/$level/*] {
    dict set directions [get_property $pin name] [get_property $pin direction]
  }
  set faults 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted [string tolower [$bterm getIoType]]
    if {![dict exists $directions $name]} {
      miss "$library has no pin $name"
      incr faults
    } elseif {[dict get $directions $name] ne $wanted} {
      miss "$library pin $name is [dict get $directions $name], the database's $wanted"
      incr faults
    }
  }
  if {[dict size $directions] != $signal_pins} {
    miss "$library has [dict size $directions] pins, the database $signal_pins signal pins"
    incr faults
  }
  if {$faults == 0} {
    puts "ok   $library: $signal_pins pins, $voltage V, $temperature C"
  }
}

# the database's die, pins and layers for the stream's check
set channel [open $facts_file w]
puts $channel [list die [um [$die dx]] [um [$die dy]]]
puts $channel [list layers [lsort [dict keys $used]]]
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill
  }
}
puts $channel [list instances [llength [$block getInsts]] $fill]
foreach bterm [$block getBTerms] {
  puts $channel [list pin [$bterm getName] [$bterm getSigType] [bterm_boxes $bterm]]
}
close $channel

if {$failures > 0} {
  puts "FAIL readback layout $level: $failures misses"
  exit 1
}
puts "PASS readback layout $level"

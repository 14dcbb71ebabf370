source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1

source [file join $flow_root clock_nets.tcl]
set longlife_dir [file join [file dirname [file dirname $::env(FLOW_SDC)]] build longlife]
set rpt $flow_dir/reports/7_4_trunk

read_db $flow_dir/7_3_eco.odb
set block [ord::get_db_block]
source [file join $longlife_dir trunk_rule.tcl]
set ndr [$block findNonDefaultRule $trunk_rule]

# the router's keep-outs at the banks go, so that the sign-off views hold only real metal
set keepouts [bank_keepouts]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  foreach keepout $keepouts {
    if {[same_box $box {*}$keepout]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
if {$removed != [llength $keepouts]} {
  error "trunk: $removed of [llength $keepouts] keep-outs found in 7_3_eco"
}
puts "trunk: $removed keep-outs removed"

proc decode {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getWireType]] }
      3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getWireType]] }
      4 { lappend ops [list point [$decoder getJunctionId] {*}[lrange [$decoder getPoint] 0 1]] }
      5 { lappend ops [list point_ext [$decoder getJunctionId] {*}[lrange [$decoder getPoint_ext] 0 2]] }
      6 { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 { lappend ops [list rect {*}[$decoder getRect]] }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lappend ops [list rule [$decoder getRule]] }
      12 { break }
      default { error "trunk: wire opcode $op" }
    }
  }
  return $ops
}

# wire rebuilt from its opcodes, with the rule put on the paths in widen; their points
# get no extension, so that the widened path stays inside the metal already there
proc encode {wire ops widen} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set path -1
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    set rule ""
    if {[lindex $op 0] in {path junction short vwire}} {
      incr path
      set next [lindex $ops [expr {$index + 1}]]
      if {[lindex $next 0] eq "rule"} {
        set rule [lindex $next 1]
        incr index
      } elseif {[dict exists $widen $path]} {
        set rule [dict get $widen $path]
      }
    }
    set flat [expr {[dict exists $widen $path]}]
    switch [lindex $op 0] {
      path {
        lassign $op kind layer type
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction - short - vwire {
        lassign $op kind junction type
        set command [dict get {junction newPath short newPathShort vwire newPathVirtualWire} $kind]
        if {$rule eq ""} {
          $encoder $command $::new_id($junction) $type
        } else {
          $encoder $command $::new_id($junction) $type $rule
        }
      }
      point {
        lassign $op kind id x y
        if {$flat} {
          set ::new_id($id) [$encoder addPoint $x $y 0]
        } else {
          set ::new_id($id) [$encoder addPoint $x $y]
        }
      }
      point_ext {
        lassign $op kind id x y ext
        set ::new_id($id) [$encoder addPoint $x $y [expr {$flat ? 0 : $ext}]]
      }
      via {
        set ::new_id([lindex $op 1]) [$encoder addVia [lindex $op 2]]
      }
      tech_via {
        set ::new_id([lindex $op 1]) [$encoder addTechVia [lindex $op 2]]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 4]
      }
      iterm {
        $encoder addITerm [lindex $op 1]
      }
      bterm {
        $encoder addBTerm [lindex $op 1]
      }
      default {
        error "trunk: stray [lindex $op 0] in the wire"
      }
    }
  }
  $encoder end
}

# true where the rule's boxes on a layer cover the box along its length
proc covered {box boxes} {
  lassign $box x1 y1 x2 y2
  set along [expr {($x2 - $x1) >= ($y2 - $y1) ? "x" : "y"}]
  set spans {}
  foreach other $boxes {
    lassign $other u1 v1 u2 v2
    if {$along eq "x" && $v1 <= $y1 && $v2 >= $y2 && $u1 <= $x2 && $u2 >= $x1} {
      lappend spans [list $u1 $u2]
    } elseif {$along eq "y" && $u1 <= $x1 && $u2 >= $x2 && $v1 <= $y2 && $v2 >= $y1} {
      lappend spans [list $v1 $v2]
    }
  }
  set reach [expr {$along eq "x" ? $x1 : $y1}]
  set end [expr {$along eq "x" ? $x2 : $y2}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reach} {
      break
    }
    set reach [expr {max($reach, $high)}]
  }
  return [expr {$reach >= $end}]
}

# tapered paths on the trunk layers of every trunk net. a taper that lies inside the
# rule's own metal, as at a via that joins two of the rule's wires, is a default-width
# path drawn inside a wide one: it takes the rule, and the metal stays as it is
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set widened 0
set left 0
set report [open $rpt.tapers.rpt w]
foreach net [trunk_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "trunk: [$net getName] is not routed"
  }
  set rule_boxes {}
  set tapers {}
  set index -1
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    incr index
    set rule [$path cget -rule]
    set x [[$path cget -point] x]
    set y [[$path cget -point] y]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set end [$path_shape cget -point]
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$rule ne "NULL"} {
          dict lappend rule_boxes $layer $box
        } elseif {$layer in $trunk_layers} {
          dict lappend tapers $index [list $layer $x $y [$end x] [$end y]]
        }
      }
      set x [$end x]
      set y [$end y]
    }
  }

  set widen {}
  dict for {index pieces} $tapers {
    set inside 1
    foreach piece $pieces {
      lassign $piece layer x1 y1 x2 y2
      set half [expr {[dbu [dict get $trunk_width $layer]] / 2}]
      if {$x1 == $x2} {
        set box [list [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
      } else {
        set box [list [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
      }
      set boxes [expr {[dict exists $rule_boxes $layer] ? [dict get $rule_boxes $layer] : {}}]
      if {![covered $box $boxes]} {
        set inside 0
      }
    }
    lassign [lindex $pieces 0] layer x1 y1
    set where [format "%s (%.2f, %.2f) %s" [$net getName] [um $x1] [um $y1] $layer]
    if {$inside && [llength [lsort -unique [lmap piece $pieces {lindex $piece 0}]]] == 1} {
      dict set widen $index [$ndr getLayerRule [[$block getTech] findLayer $layer]]
      puts $report "widened $where"
      incr widened
    } else {
      puts $report "left $where"
      incr left
    }
  }
  if {[dict size $widen] > 0} {
    encode $wire [decode $wire] $widen
  }
}
close $report
puts "trunk: $widened tapers inside the rule's metal widened, $left others left as the router drew them"

# the router's own rule check on the result
drt::check_drc -output_file $rpt.drc.rpt
set markers 0
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    incr markers [$category getMarkerCount]
  }
}
puts "trunk: $markers rule violations"
if {$markers > 0} {
  error "trunk: $markers rule violations after the trunk repair, see $rpt.drc.rpt"
}
flow_save 7_4_trunk

# flat netlist of a database or a synthesized netlist as lines of text for the patch generator:
#   port NAME DIRECTION NET
#   inst NAME MASTER X Y
#   pin INST PIN DIRECTION NET
set source $::env(ECO_DUMP_SOURCE)
set out $::env(ECO_DUMP_OUT)

if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  foreach lef $::env(ECO_DUMP_LEFS) {
    read_lef $lef
  }
  read_verilog $source
  link_design roif
}
set block [ord::get_db_block]

set channel [open $out w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $channel "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  puts $channel "inst $name [[$inst getMaster] getName] $x $y"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $channel "pin $name [$mterm getName] [$mterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $channel
puts "dump: [llength [$block getInsts]] instances to $out"

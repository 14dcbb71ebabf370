# usage: gatesyn tools/synth.tcl LEVEL OUT, from the project's root
lassign $argv level out
if {$level ni {roif sector_engine} || $out eq ""} {
  error "usage: gatesyn tools/synth.tcl roif|sector_engine OUT"
}
file mkdir $out
set_thread_count 4

set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform [file join $env(FLOW_HOME) platforms ihp-sg13g2]

# libraries, standard cells first for the units
set cell_lib [file join $kit sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
set sram_lib [file join $kit sg13g2_sram lib RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
read_liberty $cell_lib
read_liberty $sram_lib

# wires of the process, not the library's wire load model
read_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [file join $kit sg13g2_stdcell lef sg13g2_stdcell.lef]
read_lef [file join $kit sg13g2_sram lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
flow_source [file join $platform setRC.tcl]

# cells that the kit's flow bars
set channel [open [file join $platform config.mk] r]
set config [read $channel]
close $channel
if {![regexp {DONT_USE_CELLS\s*\+?=((?:[^\n]*\\\n)*[^\n]*)} $config -> barred]} {
  error "synth: no DONT_USE_CELLS in the platform's config.mk"
}
set barred [string map {\\ " "} $barred]
set_dont_use $barred

# sources: the package, then the level's own modules, found by instance
proc strip_comments {text} {
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {//[^\n]*} $text "" text
  return $text
}
set modules {}
foreach path [lsort [glob rtl/*.sv]] {
  set name [file rootname [file tail $path]]
  if {$name ne "roif_pkg"} {
    set channel [open $path r]
    dict set modules $name [strip_comments [read $channel]]
    close $channel
  }
}
if {![dict exists $modules $level]} {
  error "synth: rtl/$level.sv is missing"
}
set boxes [expr {$level eq "roif" ? {sector_engine} : {}}]
set found [list $level]
set todo [list $level]
while {[llength $todo] > 0} {
  set todo [lassign $todo parent]
  if {$parent in $boxes} {
    continue
  }
  foreach name [dict keys $modules] {
    if {$name ni $found && [regexp "\\m$name\\M\\s*(#|\[A-Za-z_\])" [dict get $modules $parent]]} {
      lappend found $name
      lappend todo $name
    }
  }
}
set sources [list rtl/roif_pkg.sv]
foreach name [lsort $found] {
  lappend sources rtl/$name.sv
}
puts "synth: $level from [join $sources { }]"
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$sources

# each lane is built where it stands, with the timing of the whole partition; this
# came out faster than a flat build, and no logic crosses a lane's ports
if {$level eq "sector_engine"} {
  set_keep_hierarchy -in_place test_lane
}

# registers as written, so the sign-off rtl check can pair them; this keeps the
# broadcast copies of the outer hit, one for each lane
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates only as the rtl places them, scan is swapped in at layout
set_clock_gating -off

# constraints, with the long-life set-up and the port budget helper
set ::env(DESIGN_DIR) [file normalize build/longlife]
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# a speed grade may ask for more effort, through SYNTH_OPTIONS of tools/tools.mk
set options {}
if {[info exists env(SYNTH_OPTIONS)]} {
  set options $env(SYNTH_OPTIONS)
}
synthesize {*}$options -stages [file join $out stages]

# netlist and reports
write_netlist -flat -paths [file join $out synth.v]
report_results > [file join $out results.txt]
report_estimate > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out paths.txt]
report_check_types -violators > [file join $out limits.txt]
report_cell_usage > [file join $out cells_by_module.txt]
report_self_check > [file join $out self_check.txt]

# cells and area, with and without buffers and ties
set kinds {all buffer tie macro box}
set counts [dict create {*}[concat {*}[lmap kind $kinds {list $kind 0}]]]
set areas [dict create {*}[concat {*}[lmap kind $kinds {list $kind 0.0}]]]
foreach cell [get_cells -hierarchical *] {
  set area [get_property $cell area]
  set kind {}
  if {$area eq ""} {
    set kind box
    set area 0.0
  } elseif {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[string match *tie* [get_property $cell ref_name]]} {
    set kind tie
  }
  foreach key [concat all $kind] {
    dict incr counts $key
    dict set areas $key [expr {[dict get $areas $key] + $area}]
  }
}
proc figure {counts areas plus minus} {
  set count 0
  set area 0.0
  foreach key $plus {
    incr count [dict get $counts $key]
    set area [expr {$area + [dict get $areas $key]}]
  }
  foreach key $minus {
    incr count -[dict get $counts $key]
    set area [expr {$area - [dict get $areas $key]}]
  }
  format "%8d %12.1f" $count $area
}
set report [open [file join $out cells.txt] w]
puts $report [format "%-36s %8s %12s" $level cells area_um2]
puts $report [format "%-36s %s" "all" [figure $counts $areas all {}]]
puts $report [format "%-36s %s" "buffers" [figure $counts $areas buffer {}]]
puts $report [format "%-36s %s" "ties" [figure $counts $areas tie {}]]
puts $report [format "%-36s %s" "sram macros" [figure $counts $areas macro {}]]
puts $report [format "%-36s %s" "black boxes (no area)" [figure $counts $areas box {}]]
puts $report [format "%-36s %s" "standard cells" [figure $counts $areas all {macro box}]]
puts $report [format "%-36s %s" "standard cells without buffers" [figure $counts $areas all {macro box buffer}]]
puts $report [format "%-36s %s" "without buffers and ties" [figure $counts $areas all {macro box buffer tie}]]
puts $report [format "%-36s %8.3f" "worst setup slack (ns)" [worst_slack -max]]
close $report

# reference and job for the equivalence check, run from the folder above OUT
write_reference -findings [file join $out ref.findings] [file join $out ref.v]
set channel [open [file join $out ref.findings] r]
set findings [read $channel]
close $channel

# an x, undriven net or full case of the rtl may take any value in the netlist
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} $findings]} {
  set golden_x dont_care
}
set here [file tail $out]
set clocks [expr {$level eq "roif" ? {clk_core cfg_clk} : {clk_core}}]
set job [open [file join $out eqcheck.yaml] w]
puts $job "input_paths:"
puts $job "  - \['$here/ref.v', '$here/ref.v.boxes'\]"
puts $job "  - \['$here/synth.v', '$here/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \['$cell_lib', '$sram_lib'\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
# the kit has no flop with an asynchronous set, so a register that resets to 1 is
# a flop with a clear and inverters, which the pulse rule cannot pair
puts $job "control_rule: off"
puts $job "hints: \['$here/stages'\]"
puts $job "report_json: '$here/eqcheck.json'"
puts $job "log_file: '$here/eqcheck.log'"
puts $job "budget_wall_s: 3600"
puts $job "threads: 4"
close $job

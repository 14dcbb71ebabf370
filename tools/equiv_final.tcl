# eqcheck of a level's last layout netlist, scan held off, against its rtl or its
# synthesized netlist: tclsh tools/equiv_final.tcl LEVEL rtl|synth [BUDGET_S [NETLIST]]
lassign $argv level against budget netlist
if {$against ni {rtl synth}} {
  error "equiv_final: compare against rtl or synth, not '$against'"
}
if {$budget eq ""} {
  set budget 1800
}
if {$netlist eq ""} {
  set netlist build/$level/8_final.v
}
set here [file normalize build/$level/equiv_final_$against]
file delete -force $here
file mkdir $here/in

# a netlist copy whose scan outputs are inner wires: the rtl ties them low, and the
# layout's chains drive them
proc strip_scan_out {from to} {
  set channel [open $from]
  set text [read $channel]
  close $channel
  if {![regsub {,\s*scan_out\s*,} $text {,} text] && ![regsub {,\s*scan_out\s*\)} $text {)} text]} {
    error "equiv_final: no scan_out in the port list of $from"
  }
  if {![regexp {\n\s*output\s*(\[[0-9]+:0\])\s*scan_out;} $text -> range]} {
    error "equiv_final: no scan_out declaration in $from"
  }
  regsub {\n\s*output\s*\[[0-9]+:0\]\s*scan_out;} $text "\n wire $range scan_out_chain;" text
  regsub -all {\mscan_out\[} $text {scan_out_chain[} text
  regsub -all {\(scan_out\)} $text {(scan_out_chain)} text
  set channel [open $to w]
  puts $channel $text
  close $channel
}
strip_scan_out $netlist $here/in/final.v

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set boxes {}
if {$level eq "roif"} {
  set boxes [list --blackbox sector_engine]
}
set lib_args {}
foreach lib $libs {
  lappend lib_args --lib $lib
}
if {$against eq "rtl"} {
  # reference from the level's rtl, as synthesis read it
  set sources [list rtl/roif_pkg.sv]
  foreach path [lsort [glob rtl/*.sv]] {
    if {$path ne "rtl/roif_pkg.sv"} {
      lappend sources $path
    }
  }
  exec gatesyn ref --top $level {*}$lib_args {*}$boxes --remove-port scan_out \
    --findings $here/in/ref.findings -o $here/in/golden.v {*}$sources >@ stdout 2>@ stderr
  file rename $here/in/golden.v.boxes $here/in/boxes.v
} else {
  # the synthesized netlist, which CI proves equal to the rtl
  strip_scan_out build/$level/synth/synth.v $here/in/golden.v
  file copy build/$level/synth/ref.v.boxes $here/in/boxes.v
}

set clocks [expr {$level eq "roif" ? "\[clk_core, cfg_clk\]" : "\[clk_core\]"}]
set folder [file tail $here]
set job [open $here/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['$folder/in/golden.v', '$folder/in/boxes.v'\]"
puts $job "  - \['$folder/in/final.v', '$folder/in/boxes.v'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
if {$against eq "rtl"} {
  # registers free, as in the synthesized netlist's proof: the rtl has an x that
  # synthesis may fill either way. the layout's copies of a clock gate are read as the
  # enables they stand for, and the synthesis stages serve as hints
  puts $job "mode: replace"
  puts $job "clock_gates: as_enables"
  puts $job "golden_x: dont_care"
  puts $job "hints: \['synth/stages'\]"
  puts $job "reset: {[expr {$level eq "roif" ? "rst_core_n: 0, rst_cfg_n: 0" : "rst_core_n: 0"}]}"
  puts $job "reset_cycles: 4"
} else {
  # the layout keeps the synthesized registers' names, so they pair one to one; its
  # copies of a clock gate stand for the synthesized gate
  puts $job "registers: paired"
  puts $job "cloned_gates: allow"
}
puts $job "coarse_cells: true"
puts $job "clock: $clocks"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "report_json: '$folder/eqcheck.json'"
puts $job "log_file: '$folder/eqcheck.log'"
puts $job "budget_wall_s: $budget"
puts $job "threads: 4"
close $job
cd [file dirname $here]
exec eqcheck --config $folder/job.yaml >@ stdout 2>@ stderr

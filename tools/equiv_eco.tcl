# eqcheck of the ECO's final top netlist, scan held off, against the synthesized patched
# rtl: tclsh tools/equiv_eco.tcl ECO_DIR [BUDGET_S]
lassign $argv eco budget
if {$eco eq ""} {
  error "equiv_eco: name the ECO's build folder"
}
if {$budget eq ""} {
  set budget 1800
}
set here [file normalize $eco/equiv_final]
file delete -force $here
file mkdir $here/in

# scan outputs become inner wires: the rtl ties them low, and the layout's chains drive them
proc strip_scan_out {from to} {
  set channel [open $from]
  set text [read $channel]
  close $channel
  if {![regsub {,\s*scan_out\s*,} $text {,} text] && ![regsub {,\s*scan_out\s*\)} $text {)} text]} {
    error "equiv_eco: no scan_out in the port list of $from"
  }
  if {![regexp {\n\s*output\s*(\[[0-9]+:0\])\s*scan_out;} $text -> range]} {
    error "equiv_eco: no scan_out declaration in $from"
  }
  regsub {\n\s*output\s*\[[0-9]+:0\]\s*scan_out;} $text "\n wire $range scan_out_chain;" text
  regsub -all {\mscan_out\[} $text {scan_out_chain[} text
  regsub -all {\(scan_out\)} $text {(scan_out_chain)} text
  set channel [open $to w]
  puts $channel $text
  close $channel
}
strip_scan_out $eco/8_final.v $here/in/final.v
strip_scan_out $eco/synth/synth.v $here/in/golden.v
file copy $eco/synth/ref.v.boxes $here/in/boxes.v

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set folder [file tail $here]
set job [open $here/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['$folder/in/golden.v', '$folder/in/boxes.v'\]"
puts $job "  - \['$folder/in/final.v', '$folder/in/boxes.v'\]"
puts $job "verilog_design1_top: 'roif'"
puts $job "verilog_design2_top: 'roif'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
# registers keep their names; the layout's copies of a clock gate stand for the synthesized
# gate, and the ECO's gate copies, held open, are read as the enables they stand for
puts $job "registers: paired"
puts $job "cloned_gates: allow"
puts $job "clock_gates: as_enables"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_core, cfg_clk\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "report_json: '$folder/eqcheck.json'"
puts $job "log_file: '$folder/eqcheck.log'"
puts $job "budget_wall_s: $budget"
puts $job "threads: 4"
close $job
cd [file dirname $here]
exec eqcheck --config $folder/job.yaml >@ stdout 2>@ stderr

# eqcheck of a synthesized netlist with new clock gates against release 1.2's synthesized
# netlist of the same level, registers paired and scan held off:
# tclsh tools/equiv_lp.tcl LEVEL REFERENCE_SYNTH CANDIDATE_SYNTH WORK [BUDGET_S]
lassign $argv level reference candidate work budget
if {$level eq "" || $reference eq "" || $candidate eq "" || $work eq ""} {
  error "equiv_lp: name the level, both synthesis folders and the work folder"
}
if {$budget eq ""} {
  set budget 1800
}
foreach file [list $reference/synth.v $reference/ref.v.boxes $candidate/synth.v $candidate/ref.v.boxes] {
  if {![file exists $file]} {
    error "equiv_lp: $file is missing"
  }
}
set here [file normalize $work]
file delete -force $here
file mkdir $here/in
file copy $reference/synth.v $here/in/golden.v
file copy $candidate/synth.v $here/in/candidate.v
file copy $reference/ref.v.boxes $here/in/golden_boxes.v
file copy $candidate/ref.v.boxes $here/in/candidate_boxes.v

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set clocks [expr {$level eq "roif" ? "clk_core, cfg_clk" : "clk_core"}]
set folder [file tail $here]
set job [open $here/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['$folder/in/golden.v', '$folder/in/golden_boxes.v'\]"
puts $job "  - \['$folder/in/candidate.v', '$folder/in/candidate_boxes.v'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
# registers keep their names, and every new gate is read as the enable it stands for
puts $job "registers: paired"
puts $job "clock_gates: as_enables"
puts $job "coarse_cells: true"
puts $job "clock: \[$clocks\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "report_json: '$folder/eqcheck.json'"
puts $job "log_file: '$folder/eqcheck.log'"
puts $job "budget_wall_s: $budget"
puts $job "threads: 4"
close $job
cd [file dirname $here]
exec eqcheck --config $folder/job.yaml >@ stdout 2>@ stderr

# yosys -c tests/formal/lane_g165.tcl -- CELL_LIB BEFORE_RTL BEFORE_LANE AFTER_RTL AFTER_LANE
# BEFORE_RTL and AFTER_RTL give roif_pkg.sv and clock_gate.sv, the lanes may be copies elsewhere
lassign $argv cell_lib before_rtl before_lane after_rtl after_lane
if {$after_lane eq ""} {
  error "lane_g165: name the cell library, both rtl folders and both lanes"
}
set wrapper [file join [file dirname [info script]] lane_g165_compare.sv]
foreach file [list $cell_lib $before_rtl/roif_pkg.sv $before_rtl/clock_gate.sv $before_lane \
    $after_rtl/roif_pkg.sv $after_rtl/clock_gate.sv $after_lane $wrapper] {
  if {![file exists $file]} {
    error "lane_g165: $file is missing"
  }
}

# the kit's clock gate cell stays a black box
yosys read_liberty -lib $cell_lib

# each release's lane with its own package, renamed before the next is read
foreach {release rtl lane} [list r13 $before_rtl $before_lane r14 $after_rtl $after_lane] {
  yosys read_slang $rtl/roif_pkg.sv $rtl/clock_gate.sv $lane --top test_lane
  yosys rename test_lane test_lane_$release
  yosys flatten test_lane_$release
}
yosys proc

# every register cut into its output (NAME_q, free) and its next state (NAME_d); the
# flip-flops are left with nothing to drive
yosys expose -evert-dff -sep _ test_lane_r13/t:\$dff test_lane_r14/t:\$dff
yosys opt_clean
yosys select -assert-none */t:\$*ff* */t:\$*latch* */t:\$_*
yosys select -assert-any test_lane_r13/w:det_q
yosys select -assert-none test_lane_r14/w:det_q

yosys read_verilog -sv $wrapper
yosys hierarchy -check -top lane_g165_compare
yosys setundef -undriven -zero lane_g165_compare
yosys flatten

# the gates clock only the cut registers, so their outputs reach nothing that is compared
yosys select -assert-count 4 t:sg13g2_slgcp_1
yosys delete t:sg13g2_slgcp_1
yosys opt_clean
yosys select -assert-none t:* t:\$* %d
yosys stat

# neither function of release 1.3 is a constant: each of these proofs must find a model
foreach signal {z_ok_before match_before} {
  foreach value {0 1} {
    yosys log "lane_g165: $signal can differ from $value"
    yosys sat -prove $signal $value -falsify -timeout 300 lane_g165_compare
  }
}

# release 1.4's next states against release 1.3's, for all inputs and register values
foreach signal {z_same match_same rest_same} {
  yosys sat -prove $signal 1 -verify -timeout 600 -show-ports lane_g165_compare
  yosys log "lane_g165: $signal proved"
}
yosys log "lane_g165: z_same match_same rest_same proved"

set sdc_dir [file dirname [info script]]

# clocks
create_clock -name clk_core -period 6.060 -waveform {0 3.030} [get_ports clk_core]
# cfg_clk is divided by two from clk_core's source outside the block, so both clocks
# start at 0 and every path between them is timed as a synchronous path
create_clock -name cfg_clk -period 12.120 -waveform {0 6.060} [get_ports cfg_clk]

# test pins
# scan shift and the reset bypass are off in functional mode. the flow sets
# scan_pins_free to have the shift paths timed and repaired at this clock too
if {!([info exists ::scan_pins_free] && $::scan_pins_free)} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join $sdc_dir common.sdc]

set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival cfg_clk]

# hit streams
port_budget $core 2.7 hit*

# trigger
port_budget $core 3.0 trig_*

# roi output
port_budget $core 2.7 roi_*

# axi4-lite
port_budget $cfg 6.7 s_axi_*

# test
# the top level's last chain, on bit 19, runs on cfg_clk; all others on clk_core
set core_chains {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
port_budget $core 2.7 [concat scan_en test_mode $core_chains]
port_budget $cfg 2.7 {scan_in[19] scan_out[19]}

# resets
port_budget $core 2.7 rst_core_n
port_budget $cfg 2.7 rst_cfg_n
# rst_core_n is asynchronous and enters only the first stage of the clk_core synchronizer.
# its arrival counts from the clock's edge at the pin: the budget's reference register,
# near 4 ns into the tree at this grade, then the budget's 2.7 ns and the wire. one period
# no longer holds the first two, so the bound is two periods, as rst_cfg_n's is one cfg_clk
# period below, which leaves the wire about 5 ns; the routed wire takes under 0.2 ns
set_max_delay 12.120 -ignore_clock_latency -from [get_ports rst_core_n]
# the synchronizer samples rst_core_n at any time, so it has no hold check
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n enters only the first stage of the cfg_clk synchronizer: one cfg_clk period
set_max_delay 12.120 -ignore_clock_latency -from [get_ports rst_cfg_n]
# sampled at any time, no hold check
set_false_path -hold -from [get_ports rst_cfg_n]

set sdc_dir [file dirname [info script]]

# clocks
# the tester drives both clocks at 25 MHz in one phase
create_clock -name clk_core -period 40 -waveform {0 20} [get_ports clk_core]
create_clock -name cfg_clk -period 40 -waveform {0 20} [get_ports cfg_clk]

# test pins
# scan shift: every scan flop shifts, every clock gate is open and test_mode holds
# the synchronized resets inactive
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join $sdc_dir common.sdc]

set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival cfg_clk]

# ports
port_budget $core 10 {hit* trig_* roi_*}
port_budget $cfg 10 s_axi_*

# test
# the top level's last chain, on bit 19, runs on cfg_clk; all others on clk_core
set core_chains {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
port_budget $core 10 [concat scan_en test_mode $core_chains]
port_budget $cfg 10 {scan_in[19] scan_out[19]}

# resets
port_budget $core 10 rst_core_n
port_budget $cfg 10 rst_cfg_n
# rst_core_n is asynchronous and enters only the first stage of the clk_core
# synchronizer, so its wire is bounded by one clock period
set_max_delay 40 -ignore_clock_latency -from [get_ports rst_core_n]
# the synchronizer samples rst_core_n at any time, so it has no hold check
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n enters only the first stage of the cfg_clk synchronizer: one clock period
set_max_delay 40 -ignore_clock_latency -from [get_ports rst_cfg_n]
# sampled at any time, no hold check
set_false_path -hold -from [get_ports rst_cfg_n]

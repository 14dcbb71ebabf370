set sdc_dir [file dirname [info script]]

# clock
create_clock -name clk_core -period 6.060 -waveform {0 3.030} [get_ports clk_core]

# test pins
# scan shift and the reset bypass are off in functional mode. the flow sets
# scan_pins_free to have the shift paths timed and repaired at this clock too
if {!([info exists ::scan_pins_free] && $::scan_pins_free)} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source [file join $sdc_dir common.sdc]

# partition ports
# every port is registered beside its pin. in the routed top the partition's inputs
# arrive 1.1 ns after the top's launching edge (engine 0's hit_valid, the latest data
# port), so half the period covers the top's wire with margin
set core [at_mean_arrival clk_core]
port_budget $core [expr {0.5 * 6.060}] {hit_* trip_* cfg_* stat_* scan_* test_mode rst_core_n}

# reset
# rst_core_n comes from the top level's reset synchronizer, a clk_core register, so it is
# timed as a synchronous input with the other ports; the engine's own two stages behind
# it only add delay to the release

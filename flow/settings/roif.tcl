# floorplan
set floorplan_kind top
set engine_count 4
set core_utilization 0.66
set core_growth 0.18
set core_margin_x 9.60
set core_margin_y 7.56
set die_area_max 7.0e6
set west_band 20.16
set partition_channel 39.84
set north_band 15.12
set strip_logic_min 100.0
set strip_bank_orient MX
set macro_halo 5.0
set read_band 15.12

# pins
set pin_pitch 3.84
set pin_pitch_west 1.68
set pin_gap_west 6.72
set pin_group_gap 15.36
set pin_layer_ns Metal4
set pin_layer_ew Metal3
set pins_stream {hit%d_data hit%d_valid hit%d_last hit%d_ready}
set pins_east_end {trig_number trig_valid trig_ready roi_data roi_valid roi_last roi_ready}
set pins_west {
  {rst_core_n rst_cfg_n}
  {s_axi_awaddr s_axi_awvalid s_axi_awready}
  {s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready}
  {s_axi_bresp s_axi_bvalid s_axi_bready}
  {s_axi_araddr s_axi_arvalid s_axi_arready}
  {s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}
  {scan_en test_mode}
}
set pins_clocks {cfg_clk clk_core}

# scan
set scan_chains {clk_core 3 cfg_clk 1}
set scan_no_chain_end {*stage1*}
set scan_port_base 16
set scan_band 20.0

# power grid
set rail_width 0.44
set tm1_width 2.20
set tm1_pitch 25.20
set tm1_offset 6.30
set tm2_width 4.0
set tm2_pitch 50.40
set tm2_offset 10.08
set m5_sram_width 1.60
set m5_sram_pitch 24.0
set m5_sram_offset 3.0

# placement
set place_density 0.60
set max_fanout 8
set max_transition 1.0
# the sign-off extraction read the long scan-out wires up to 4 percent slower than the flow's
set slew_margin 15
set broadcast_registers {}

# global route estimate
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set signal_layers Metal2-Metal5

# clock tree
set trunk_clock clk_core
set cts_cluster_size 8
# the top's tree spans the whole die, and the skew across the hierarchy counts all of it
set cts_max_skew 0.1
set gate_copy_span 60.0
# six registers a gate copy keep the register clock pins under 150 ps at the typical corner
set gate_copy_size 6
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_gate_pattern sg13g2_*lgcp_*
set clock_max_transition 0.5
# register clock pins at the typical corner
set clock_pin_transition_typ 0.15
set clock_gate_buffer sg13g2_buf_2
set clock_pad_buffer sg13g2_buf_2
# buffers in front of a partition's clock pin, which line its sinks up with the top's
set block_clock_buffer sg13g2_buf_4
set block_clock_trims {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block_clock_tolerance 0.015
# the estimates of the pads' new nets read the pins 0.017 ns late to 0.064 ns early against
# the extracted wires (run R5)
set block_clock_bias 0.025
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set sram_clock_pin A_CLK
set sram_clock_advance 0.5
set sram_feeder_buffer sg13g2_buf_8
set sram_clock_buffer sg13g2_buf_4
set sram_clock_reach 500.0
set setup_margin 0.05
# extraction in the flat checks reads about 0.05 ns worse than the repair after routing
set eco_setup_margin 0.1
# setup again after hold repair: hold buffers at the hit ports sat on the valid inputs' setup paths (run R2)
set eco_setup_rounds 1
# flat timing across the hierarchy read hold 1 ps under the views (run R2), and the layout's
# extraction read fast-corner hold up to 17 ps above the sign-off extraction (run R5)
set hold_margin 0.02
# with 0.02 ns the sign-off timing read 0.017 ns of hold into the partitions' inputs; 0.04 ns
# everywhere took the hit valid inputs' setup from 0.109 to 0.009 ns through shared hold
# buffers (run R5), so the partitions' clock pins get the margin alone
set block_hold_margin 0.04
set sram_hold_margin 0.1
# the two-corner repair read the roi outputs' hold at +0.074 ns where the fast corner
# alone read -0.013 ns (run R4), since its budgets count from another reference register;
# flat timing across the hierarchy counts them from a partition register, which sat later
# at the fast corner, and read hit2_ready's hold at -0.030 ns with 0.1 (run R5)
set eco_output_hold_margin 0.15
set trunk_stub_span 8.0
set trunk_local_span 60.0

# routing
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set congestion_iterations 200
# placement leaves the multiplier block north of the spine over capacity on Metal2 (113 tracks
# at 5_3_place), which detailed routing clears; more stops the flow
set overflow_limit 200
set route_seed 7
set trunk_stub_limit 10.0

# finish
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set gds_allow_empty {^RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$}

# corners: the kit's liberty of the cells and of the banks
set corner_liberty {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

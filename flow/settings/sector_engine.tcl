# floorplan
set floorplan_kind partition
set core_utilization 0.62
set core_growth 0.12
set core_margin_x 9.60
set core_margin_y 7.56
set spine_width 150.0
set channel_height 100.0
set macro_halo 5.0
set read_band 15.12
set mouth_density 50
set spine_edge 15.0

# banks by layer in rows from the north (inner, middle, outer), by set in columns
# from the west
set bank_row_rule {g_bank\\?\[(\d+)}
set bank_rows {0 0 1 1 2 2}
set bank_orients {R0 MX R0}
set bank_column_rule {g_set\\?\[(\d+)}
set bank_columns {0 0 1 1}

# pins
set pin_pitch 3.84
set pin_group_gap 15.36
set pin_layer_ns Metal4
set pins_south {
  cfg_radius_ratio cfg_z_tol cfg_circle_tol rst_core_n
  hit_data hit_owned hit_last hit_drop hit_valid hit_ready
  clk_core
  trip_data trip_last trip_valid trip_ready stat_overflow stat_idle
}
set pins_north {scan_en test_mode scan_in scan_out}

# scan
set scan_chains {clk_core 4}
set scan_no_chain_end {*stage1*}
set scan_port_base 0
set scan_band 20.0

# power grid
set rail_width 0.44
set tm1_width 2.20
set tm1_pitch 37.80
set tm1_offset 9.45
set m5_sram_width 1.60
set m5_sram_pitch 24.0
set m5_sram_offset 3.0

# placement
set place_density 0.60
set max_fanout 8
set max_transition 1.0
set slew_margin 0
set broadcast_registers {*g_copy*bcast_copy_*}

# global route estimate
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set signal_layers Metal2-Metal5

# clock tree
set trunk_clock clk_core
set cts_cluster_size 8
set cts_max_skew 0.3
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
# slew at the partition's clock pin that its clock arrivals are written for: the top's
# clock pads give it 0.031 to 0.032 ns at the slow corner (run R5)
set block_clock_slew 0.035
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set sram_clock_pin A_CLK
set sram_clock_advance 0.5
set sram_feeder_buffer sg13g2_buf_8
set sram_clock_buffer sg13g2_buf_4
set sram_clock_reach 500.0
set setup_margin 0.05
# extraction in the flat checks reads about 0.05 ns worse than the repair after routing
set eco_setup_margin 0.1
set eco_setup_rounds 0
# the layout's extraction read fast-corner hold up to 4 ps above the sign-off extraction in
# the partition and 17 ps at the top (run R5)
set hold_margin 0.02
set sram_hold_margin 0.1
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


# release 1.4: the SRAM read takes 5.9 ns of the 6.060 ns period at the slow corner, and the
# banks already hang on the first net below the root, so the registers' tree starts five
# buffers further down and the banks lead their read registers by more
set tree_delay_cells {sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8}
set sram_clock_advance 0.85
# the multiplier block north of the spine leaves up to 300 gcells over capacity on Metal2
# after the grade's repairs, which detailed routing clears
set overflow_limit 400
# the partition's timing models take the clock path's early derate on data in their checks,
# and on the block's clock path in their early clock-to-output arcs (views)
set views_early_clock_derate 1
set views_early_output_arcs 1
# each scan chain ends at its end nearer its scan-out pin: the last flop drives the port in
# the functional mode too, and a chain of the top that ended at the far end of the strip
# left scan_out[18] 0.123 ns short flat
set scan_end_near_port 1

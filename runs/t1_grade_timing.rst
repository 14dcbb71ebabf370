T1: release 1.3 timed at the 165 MHz grade's clocks
===================================================

Run T1 times release 1.3's final databases (record REL4, commit f62ec27) under the grade's constraints, ``clk_core`` at 6.060 ns and ``cfg_clk`` at 12.120 ns, with the long-life derates and release 1.3's port budgets in ns. It reads each level's final netlist and the parasitics that ``make lp-checks`` extracted from it, one corner a session, and times the partition alone, the top over the partition's timing views, and the top flat with its four partition copies, at the slow, typical and fast corners in both modes (``make g165-classes``, scripts ``scripts/path_classes.tcl`` and ``scripts/path_classes.py``). Every endpoint within 0.6 ns of failing setup and within 0.05 ns of failing hold is listed with one path and grouped by class. A path's cause is read from its worst member: clock where the launch clock arrives over 0.25 ns after the capture clock with the common path taken out, fanout above 12, wire where wires take over 40% of the cell delay, else logic depth.

Only the slow corner in the functional mode fails. The typical and fast corners have no setup endpoint within the window, the shift mode none at any corner, and hold keeps release 1.3's margins (fast corner: partition above +0.05 ns, top and flat +0.033 ns on ``s_axi_wdata[6]`` into its receiver), since no hold check depends on the period.

Classes at the slow corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Partition: failing, worst (ns)
     - Top: failing, worst (ns)
     - Flat: failing, worst (ns)
     - Cells on the worst path
     - Cause
   * - SRAM read to read register
     - 69, -0.135
     - 119, -0.376
     - 395, -0.376
     - the macro alone, 5.89 ns (partition) and 6.03 ns (top) of access
     - clock: the banks lead their read registers by 0.10 ns at this corner
   * - SRAM address, enable and data pins
     - 0, +0.023
     - 0, +0.163
     - 0, +0.023
     - 15 (``u_ctrl.slots_used`` to a bank's pins)
     - clock: the advance takes the time
   * - coefficient sums
     - 74, -0.508
     - -
     - 296, -0.508
     - 24 (a square sum, then C1 and C2)
     - logic depth
   * - lanes' products and sums
     - 197, -0.475
     - -
     - 788, -0.475
     - 28 (r3 squared times C3), 32 (the z line), 27 (the circle compare)
     - logic depth
   * - outer-hit broadcast and its copies
     - 36, -0.486
     - -
     - 144, -0.486
     - 25 (r3 squared into five copies)
     - logic depth; the read register's clock arrives 0.26 ns after the copies' (flat)
   * - pair generation and match queue
     - 29, -0.395
     - -
     - 116, -0.395
     - 23 (``u_pair_gen.pairs_left``), 29 (``u_arb.trip_data``)
     - logic depth
   * - bank fill counters
     - 11, -0.297
     - -
     - 44, -0.297
     - 28 (``u_hit_skid`` into ``u_banks.pair_count``)
     - logic depth
   * - configuration pins into the configuration gate
     - 14, -0.088
     - -
     - 0, none within 0.6 ns (the top's wire is shorter than half the period)
     - 21 (a 58-bit compare that opens the gate)
     - logic depth within half the period
   * - top's inputs into their receivers
     - -
     - 148, -0.593
     - 148, -0.594
     - 24 (``hit1_valid`` through 1.3 ns of hold delay cells)
     - clock: receivers clocked 0.58 ns ahead of the budget's reference register
   * - collector and ROI output
     - -
     - 3, -0.410
     - 3, -0.410
     - 24 (``roi_ready`` into ``u_collector.frame_ready``)
     - logic depth within the 2.7 ns budget
   * - ingress overlap edges
     - -
     - 4, -0.074
     - 4, -0.074
     - 25 (edge products)
     - logic depth
   * - collector chain
     - -
     - 1, -0.004
     - 1, -0.004
     - 24
     - logic depth
   * - reset pin into its synchronizer
     - -
     - 1, -0.455
     - 1, -0.455
     - 2
     - constraint: the 6.060 ns bound counts from the budget's reference register, 3.33 ns after the edge
   * - AXI4-Lite and ``cfg_clk`` crossings
     - -
     - 0, none within 0.6 ns
     - 0, none within 0.6 ns
     - -
     - -
   * - scan paths in the functional mode
     - -
     - 0, +0.214
     - 0, +0.177
     - -
     - -

In all, 430 partition endpoints, 276 top endpoints and 1,940 flat endpoints fail, against worst slacks of -0.508, -0.593 and -0.594 ns. Release 1.3's flow read +0.098, +0.013 and +0.017 ns at 6.666 ns, so the period's 0.606 ns shows almost whole, since release 1.3 was synthesized for 6.666 ns and its operators kept little spare.

SRAM read
---------

A bank's access is 5.89 ns in the partition and 6.03 ns at the top at this corner, with the derates. Release 1.3 clocks the banks about 0.5 ns ahead of their read registers by the late arrivals that the tree builder sees, which is 0.10 ns after the early capture clock and common path of the timer at both levels. At today's advance the SRAM read allows a period of 6.195 ns in the partition and 6.436 ns at the top. The grade needs 0.24 ns (partition) and 0.48 ns (top) of effective advance, with no margin; at the flow's setting that is about 0.65 ns and 0.9 ns. The partition's banks already hang on the first net below the root buffer, 0.9 ns after the clock pin, so a larger advance there needs a later tree for the registers. The address side has 0.023 ns (partition) and 0.163 ns (top) to give.

Not checked
-----------

Hold within 0.05 ns only; setup classes beyond 0.6 ns of slack are not listed. The sign-off command's own timing was not run on these databases.

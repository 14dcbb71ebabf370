R7: release 1.4, the 165 MHz grade at both levels
=================================================

Run R7 builds both levels of release 1.4 from synthesis to GDS at ``clk_core`` 6.060 ns and ``cfg_clk`` 12.120 ns (``make g165-route``, 8 threads, commit b619a97), with the RTL of ``grade165/rtl`` and the speed plan's measures S1 to S9. The project's checks then ran on the final databases in the grade's tree (``make g165-checks``' list), and the classes of record T1 were timed again (``make g165-final-classes``). Both levels pass every flow gate, and flat timing passes at every corner and mode.

Builds judged
-------------

Each build below ran from synthesis, or from the first stage that its change reached, and was judged at CTS or after routing by the classes of ``make g165-judge`` and the flow's reports.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Result
   * - 1
     - release 1.3's RTL synthesized at 6.060 ns, release 1.3's flow
     - partition at 64% of its core after the tree, 227 congested gcells at global route; worst at CTS -0.186 ns on the SRAM read
   * - 2
     - synthesis with high effort and area first (S1); advance 0.85 ns
     - 405,388 um2 of cells against 411,386; no tree net reaches the partition's banks 0.85 ns ahead
   * - 3
     - five 8-drive buffers below the partition's root (S2)
     - SRAM read +0.119 ns at CTS; lanes -0.127 ns and the configuration gate -0.189 ns; 63.2% after the tree
   * - 4
     - lanes' sum and compare merged, compares as two signs (S3, S4)
     - every partition class passes at CTS (+0.092 ns), 64% after the tree, the repair adding 3.0% of area for the configuration gate
   * - 5 to 11
     - configuration budget 40%, gate copies within 80 and 90 um, power recovery and no last-gasp repair at the tree, useful skew on the lanes' and coefficients' registers, smaller tree buffers
     - 811,558 to 822,263 um2 routed (63.1% to 63.9%); useful skew on the lanes broke the clock slew limit at 16 pins; none kept but the ungated configuration registers (S5)
   * - 12 to 14
     - three pass slots, then a match queue of eight and one z register (S6)
     - 799,601 um2 (62.2%) routed, partition +0.119 ns; the top -0.942 ns on the reset pin's bound
   * - 15 to 26
     - reset bound (S8), receivers' step (S7), bank tap pricing, skid buffers (S9), scan-out drive, outputs' hold margins
     - the top between -0.023 and +0.046 ns in the flow; flat, hit2_ready -0.090 ns of setup or roi_data -0.015 ns of hold as the margin moved; each chain's scan-out 0.12 ns short
   * - 27 to 35
     - chains ending at their scan-out pins, hit receivers' own copy of the run state, partition views with the clock's early derate, bank taps on their read registers' branch, a buffer at the tap
     - flat setup passed; the branch taps left the top at -0.376 ns on the partitions' reset pins and could not find taps early enough; a 1.0 ns advance spread the top's sinks over 0.725 ns; the root buffer off its pin broke the trunk rule
   * - R7
     - the root buffer held at its pin ahead of cfg_clk's pads; a 0.9 ns advance from taps priced at 1 ns a mm
     - every flow gate, the trunk rule, the skew limit and flat timing pass

Figures
-------

Release 1.3's figures are those of record R6 at 6.666 ns, or of record T1 where release 1.3 is timed at 6.060 ns. Slack is the flow's final report at the slow corner with the long-life derates, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (R6, T1 at 6.060 ns)
     - Release 1.4 (R7)
   * - setup slow, partition / top / flat
     - +0.098 / +0.013 / +0.017 ns; at 6.060 ns -0.508 / -0.593 / -0.594 ns
     - +0.001 / +0.042 / +0.001 ns
   * - hold fast, partition / top / flat
     - +0.062 / +0.035 / +0.035 ns
     - +0.037 / +0.057 / +0.057 ns
   * - cells after synthesis, partition / top
     - 29,132 / 24,245
     - 28,497 / 20,306
   * - standard-cell area after synthesis, partition / top
     - 399,386 / 460,860 um2
     - 378,781 / 429,474 um2
   * - partition design area and utilization
     - 807,603 um2, 62.8%
     - 791,819 um2, 61.6%
   * - registers, partition / top
     - 3,076 / 5,825
     - 2,640 / 5,828
   * - clock gate cells, partition / top
     - 627 / 1,984
     - 571 / 2,119
   * - skew across the hierarchy (flip-flops and gates, slow)
     - 0.523 ns
     - 0.568 ns (flip-flops alone 0.371 ns)
   * - clock slew, worst clock-tree pin, partition / top (slow)
     - 0.290 / 0.406 ns
     - 0.222 / 0.355 ns
   * - SRAM clock pins against the flip-flops' mean (flat)
     - about -0.5 ns
     - -0.85 to -1.17 ns
   * - partition clock latency to its registers' mean (slow, views)
     - 1.42 ns
     - 2.01 ns
   * - static drop at the default activity, partition / top / total (VDD)
     - 0.440% / 0.158% / 0.598%
     - 0.514% / 0.372% / 0.886%
   * - test pipeline, outer-bank read to match flag
     - 6 cycles
     - 5 cycles

Power by group and the drop at the workload's activity stand in the sign-off record W7.

Classes
-------

.. list-table::
   :header-rows: 1

   * - Class
     - T1, release 1.3 at 6.060 ns
     - R7, worst slack (ns)
     - Period at which it fails next (ns)
   * - coefficient sums
     - -0.508
     - +0.001
     - 6.059
   * - SRAM read, top / partition
     - -0.376 / -0.135
     - +0.042 / +0.250
     - 6.018 / 5.810
   * - ingress overlap edges
     - -0.074
     - +0.072
     - 5.988
   * - lanes' products, z line and compare
     - -0.475
     - +0.078
     - 5.982
   * - ROI ready into the collector
     - -0.410
     - +0.114
     - 5.946
   * - bank fill counters
     - -0.297
     - +0.184
     - 5.876
   * - outer-hit broadcast
     - -0.486
     - +0.233
     - 5.827
   * - pair generation and match queue
     - -0.395
     - +0.263
     - 5.797
   * - top's inputs into their receivers
     - -0.593
     - +0.274
     - 5.786
   * - scan-out ports (functional mode)
     - +0.177
     - +0.297
     - 5.763
   * - SRAM address, enable and data pins
     - +0.023
     - +0.479
     - 5.581

A faster grade is held first by the coefficient sums, which synthesis built to meet 6.060 ns exactly with area first: a stage of their own would cost about 100 registers (6,400 um2) in a partition 9,000 um2 below the top of its band. The top's SRAM read comes next, where the derates of a 3.3 ns tree take about half of the banks' planned advance.

Worst paths
-----------

.. code-block:: text

   partition setup  +0.001  u_pair_coeff.set[1] -> u_pair_coeff.square_zk[19]
                    +0.078  g_lane[4].u_lane.active_c3[1] -> g_lane[4].u_lane.part_r[23]
                    +0.099  u_bcast.g_copy[0].bcast_copy_x[1] -> g_lane[0].u_lane.part_xy[24]
   partition hold   +0.037  scan_in[3] -> u_pair_coeff.read_inner[1][30]
                    +0.042  cfg_radius_ratio[4] -> radius_ratio[4]
   top setup        +0.042  u_bank3.u_sram.u_macro -> u_bank3.sram_out[5]
                    +0.072  edge2_at2[2] -> u_ingress2.g_left_edge.y_ex[19]
                    +0.085  u_sync.core_edges[1] -> u_ingress0.g_right_edge.y_ex[20]
   flat setup       +0.001  u_engine3/u_pair_coeff.set[1] -> u_engine3/u_pair_coeff.square_zk[19]
                            (the same path in each engine)

No top or flat hold endpoint lies within 0.05 ns of failing; the flow reads +0.057 ns at both.

Read-back
---------

The read-back of the hand-off views (``make readback`` in the grade's tree) fails at two items. The partition's slow-corner model gives 39 of its 141 ports a clock-to-output minimum up to 0.063 ns above the netlist on its own parasitics (``scan_out[3]``, 2.559 against 2.496 ns), against 0.05 ns allowed; the typical and fast corners agree within 0.039 and 0.025 ns, and hold is signed off at the fast corner. Release 1.3 read +0.043 ns at the same arc, and the grade's 0.6 ns longer tree inside the partition takes the figure over. The views were written with the clock path's early derate on data (``views_early_clock_derate``), which moved the arc by 2 ps and no more; the setting stays, since the top was built on those views. The top's slow-corner setup at registers reads 0.051 ns from the views against 0.042 ns in the flow's report, 0.009 ns apart against 0.005 ns allowed. Neither cause was found in this run.

Not checked
-----------

The margins are thin: the partition and flat setup read +0.001 ns, and builds that differed in a setting moved them by several hundredths. The reset pin's routed delay (V11) was not read out. Power by group and the drop at the workload's activity come from the sign-off run of record W7 and the drop check; the layout tool's own power was not run on these databases.

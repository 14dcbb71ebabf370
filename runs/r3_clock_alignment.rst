R3: the partitions' clocks lined up with the top's tree
=======================================================

Run R2 left four misses, each read from its report:

- Skew across the hierarchy 0.996 ns. The top's own sinks spread over 0.657 ns (the tree was built with a skew bound of 0.3 ns, and its ROI-bank and stream registers came last) and the partitions' sinks, 0.496 ns among themselves, started 0.34 ns before the top's.
- 16 register clock pins of the top at 152 ps at the typical corner, against the sign-off's 150 ps. Each sits behind a gate copy that drives 8 registers.
- Four output pins at 1.01 to 1.04 ns of slew at the slow corner, on the long scan-out wires. The flow's extraction read them under 1.0 ns; the sign-off's reads capacitance 1.12 times the nominal.
- Top setup -0.031 ns on the hit streams' valid inputs into the pin receivers: hold repair put 0.65 to 0.9 ns of delay cells on the ports' shared segment, and setup was not repaired after it.

Fixes, in commit 0a3f78c: the top's tree is built with a skew bound of 0.1 ns; gate copies drive at most 6 registers at both levels; after routing, the top's repair stage puts sg13g2_buf_4 buffers in front of each partition's clock pin until the partition's gates and registers, whose arrivals from its pin the partition's slow-corner view session writes with 0.15 ns of slew at the pin, fall inside the window of the top's own sinks; the top repairs design limits with a 15% slew margin, repairs setup once more after hold, and keeps a hold margin of 0.02 ns. A first try put the partitions' buffers in at the tree stage, from placement estimates; after routing the top's sinks came 0.2 ns earlier and the pins 0.25 ns later than estimated, and the skew rose to 1.257 ns, so the buffers moved to the repair stage, which times the routed wires.

Run R3 (commit 0a3f78c, ``make route gate layout-checks FLAT_SCOPE=hierarchy check-routed``, 8 threads, 1 minute 14 seconds for both levels from the floorplan):

.. list-table::
   :header-rows: 1

   * - Figure
     - sector_engine
     - roif
   * - setup, slow / typical / fast (ns)
     - +0.230 / +1.681 / +2.180
     - +0.102 / +1.363 / +2.058
   * - hold, slow / typical / fast (ns)
     - +0.187 / +0.109 / +0.046
     - +0.257 / +0.129 / +0.072
   * - worst clock-tree slew, slow / typical / fast (ns)
     - 0.243 / 0.174 / 0.135
     - 0.329 / 0.219 / 0.149
   * - worst register clock pin, typical (ns)
     - 0.133
     - 0.120
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - utilization, channels
     - 62.5%
     - channels 39.84 um
   * - static drop, VDD / VSS, default activity
     - 0.285% / 0.312% (share 2.0%)
     - 0.261% / 0.197% (share 1.0%); 0.546% / 0.509% with the partition's (3%)

Each partition pin took two buffers, from 1.335 to 1.668 ns at the slow corner. The project's checks:

.. code-block:: text

   clock skew: 17754 flip-flops and 4006 clock gates, late arrival 2.663 to 3.213 ns, spread 0.550 ns (early 0.427, midway 0.488, flip-flops alone 0.350)
   flat timing func_slow setup: WNS 0.080 ns, TNS 0.000 ns, 0 failing endpoints
   flat timing func_fast hold: WNS 0.037 ns, TNS 0.000 ns, 0 failing endpoints
   MISS u_banks_g_set__1___g_bank__0___u_sram_u_macro_feeder5430: 2 pieces, 0.20 um inside the trunk near (986.40, 1096.62): spacing 0.28, spacing 0.32, width 0.20
   MISS clknet_leaf_29_clk_core: 1 pieces, 0.07 um inside the trunk near (398.40, 567.84): width 0.20
   PASS trunk roif

Clock slew, static drop, TopMetal2 spacing and the routed floorplan check pass at both levels. The SRAM clocks lead the mean flip-flop arrival by 0.46 to 0.61 ns across the hierarchy, against the planned 0.5 ns. The partition's trunk keeps two pieces at minimum width where the router joins a feeder and a leaf net; they stand in the pending list.

A trial that gave each column's outer bank a feeder of its own (banks within 200 um share one, in place of 500 um), so that no feeder net has to pass the middle bank, was rejected: the partition's trunk then had six pieces at minimum width (the clk_core port net among them) in place of two, the top's trunk one, flat hold at the fast corner fell to -0.021 ns on 20 roi_data outputs, and the skew rose to 0.663 ns. The setting went back, and the rebuild gave R3's DEF and GDS byte for byte.

A quick sign-off run of the rebuilt top (``--only slack,electrical,clocks``) passed all three groups; its only failures were the pending rows that no longer fail, which were then removed.

Equivalence of the final netlists
---------------------------------

``tools/equiv_final.tcl LEVEL synth`` compares each level's final netlist with its synthesized netlist, registers paired by name, copies of a clock gate allowed to stand for the gate, scan outputs made inner wires and scan held off. Both levels were proved equivalent in under ten seconds each; the partition's netlist with one ``sg13g2_nand2_1`` turned into ``sg13g2_nor2_1`` failed (exit 2, 96 points differ). With the synthesized netlists proved equal to the RTL in CI, this carries the proof to the RTL. The direct comparison of the partition's R2 netlist with the RTL (registers free, gate copies as enables, synthesis stages as hints) stayed inconclusive after its 1,800 s budget, with 256 gate copies unpaired and 535 points undecided.

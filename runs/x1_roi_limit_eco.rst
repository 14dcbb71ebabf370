X1: the ROI limit as a functional ECO on run R5's top
=====================================================

Run X1 is the ECO stage of release 1.2 (ECO plan) on the final top database of release 1.1 (run R5, rebuilt by ``make route``), at commit 8cfd056: ``make eco`` then ``make eco-checks``, 8 threads. The stage took 40 seconds from the patch to the final reports. The partition is release 1.1's.

Patch and placement
-------------------

.. code-block:: text

   patch: 117 pins changed, 2549 in the touched units proved unchanged
   patch: round 1, 787 cells copied, 97 nets reused, 2 refuted
   patch: round 3, 794 cells copied, 98 nets reused, 0 refuted
   eco: 867 cells added (73 registers), 129 pins rewired, 445 cells removed
   eco: 73 registers behind 24 new gate copies
   eco: 32 clk_core registers into chain 16 after u_sync.counters\[142\]$_DFF_PP0_
   eco: 25 clk_core registers into chain 18 after u_collector.g_frame\[0\].value\[7\]$_DFF_P_
   eco: 12 cfg_clk registers into chain 19 after u_regs.circle_tol\[12\]$_DFF_PP0_
   eco: 1604 nets to route, 0 of them on the trunk

.. list-table::
   :header-rows: 1

   * - Item
     - Run X1
   * - cells added (sign-off figure)
     - 1,286: 73 registers, 794 copied gates, 24 gate copies with 24 ties, 371 buffers and gates of the repair
   * - cells removed
     - 445, the old cones of the changed pins, listed in ``signoff/roif_eco.frozen.toml``
   * - start cells moved or resized
     - 0, 0
   * - nets rerouted (sign-off figure)
     - 2,657
   * - trunk nets with a pin gained or lost
     - 0
   * - trunk wires moved by the router and written back
     - 1 (``clknet_leaf_49_clk_core``, a via 0.48 um aside); one new net then routed again around it; the final DEF's 219 trunk nets equal release 1.1's
   * - router, antenna violations
     - 0, 0

The first passes of the stage were judged on the final reports and the flat checks, and each change below followed from the paths and clock reports they gave.

- Dropping at the head of the collector's receiver put the new logic behind ``roi_ready``: the input's 2.7 ns budget, counted from a reference register 0.66 ns later than the early-derated capture clock, left -0.44 ns on the count's incrementer. The drop moved to the receiver's input, which takes ``roi_ready`` off every new path (review E1 gave the same fix for another reason).
- The released tree's leaves around the collector, the registers and the counters all drive 8 loads. Registers joined to the nearest leaf with room lay up to 1.9 mm from it. A new leaf buffer would load a trunk net, so the registers were put behind copies of the top's clock gate, held open.
- Copies placed by leaf distance alone took leaves up to 500 um away, six on one leaf, which made its start sinks 0.27 ns late and its slew 0.35 ns. A leaf now takes at most two copies, and the pick counts the leaf's arrival against the registers' neighbours, with the wire.
- Groups of six registers legalized into a full west end spread over 111 um, and their clock pins read up to 0.182 ns at the typical corner. The registers now go, by unit, to the nearest 150 um square of the strip with room for three times their area, the groups are formed after legalization, and a copy drives at most five.
- The repair's own legalizing moved 9 start cells by 0.48 to 0.96 um. Every start cell, new register and gate copy is now locked through the repair.
- A strip pipeline of 36 registers for the limit and a ``clk_core`` copy in ``cfg_sync`` filled the west end. The copy moved to the collector, loaded by the RUN pulse at the east end, which removed 48 registers.
- The router moved one trunk via (above). Holding the trunk nets with ``dont_touch`` did not stop it, so the stage writes moved trunk wires back and routes their new neighbours again.

Timing and checks
-----------------

.. list-table:: Run X1 against run R5 (top, flow's final reports and the project's flat checks)
   :header-rows: 1

   * - Figure
     - R5
     - X1
   * - top setup, slow (ns)
     - +0.107
     - +0.093
   * - top hold, fast (ns)
     - +0.066
     - +0.052
   * - flat setup, slow / hold, fast (ns)
     - +0.063 / +0.066
     - +0.071 / +0.052
   * - flat shift mode, setup slow / hold fast (ns)
     - +26.1 / as functional
     - +26.105 / +0.052
   * - ``clk_core`` skew across the hierarchy (ns)
     - 0.641
     - 0.651
   * - clock slew, slow (ns)
     - 0.308
     - 0.308
   * - register clock pins, typical (ns)
     - 0.122 in sign-off
     - 0.126 flow, worst new gate copy's clock input 0.222 ns at slow
   * - top drop VDD / VSS, default activity (%)
     - 0.216 / 0.187
     - 0.235 / 0.196
   * - block drop VDD / VSS with the partition's (%)
     - 0.497 / 0.451
     - 0.516 / 0.460
   * - clock insertion, mean, no derates, slow / fast (ns)
     - 2.910 / 1.249 (REL2)
     - 2.914 / 1.250
   * - ``cfg_clk`` window at the pins (fast corner, ns)
     - 0.184 ahead to 0.114 behind (REL2)
     - 0.181 ahead to 0.199 behind
   * - scan shift, chains and mismatches
     - 20, 0
     - 20, 0 (chains 16 to 19: 1,852, 1,819, 1,844 and 310 flops)

Three worst paths at the top:

.. code-block:: text

   slow setup +0.093  hit2_valid -> u_ingress2.u_pin.entry[1][1]$_DFFE_PP_/D
   slow setup +0.104  trig_valid -> u_trig.u_pin.entry[1][6]$_DFFE_PP_/D
   slow setup +0.122  hit1_valid -> u_ingress1.u_pin.entry[1][11]$_DFFE_PP_/D
   fast hold  +0.052  u_bank0.g_prefetch[2].value[1]$_DFF_P_/Q -> u_bank0.g_prefetch[3].value[3]$_DFF_P_/SCD
   fast hold  +0.056  u_bank0.g_prefetch[0].value[19]$_DFF_P_/Q -> u_bank0.g_prefetch[1].value[28]$_DFF_P_/SCD
   fast hold  +0.062  u_bank0.g_prefetch[1].value[18]$_DFF_P_/Q -> u_bank0.g_prefetch[2].value[18]$_DFF_P_/SCD

All six are start paths that the ECO did not change: the input ports' budgets and scan links inside a ROI bank. Flat across the hierarchy, with the partitions' netlists and parasitics (``build/checks_eco/flat/flat_timing.rpt``):

.. code-block:: text

   slow setup +0.071  hit2_valid -> u_ingress2.u_pin.entry[1][1]$_DFFE_PP_/D
   slow setup +0.082  trig_valid -> u_trig.u_pin.entry[1][6]$_DFFE_PP_/D
   slow setup +0.100  hit1_valid -> u_ingress1.u_pin.entry[1][11]$_DFFE_PP_/D
   fast hold  +0.052  u_bank0.g_prefetch[2].value[1]$_DFF_P_/Q -> u_bank0.g_prefetch[3].value[3]$_DFF_P_/SCD
   fast hold  +0.056  u_bank0.g_prefetch[0].value[19]$_DFF_P_/Q -> u_bank0.g_prefetch[1].value[28]$_DFF_P_/SCD
   fast hold  +0.062  u_bank0.g_prefetch[1].value[18]$_DFF_P_/Q -> u_bank0.g_prefetch[2].value[18]$_DFF_P_/SCD

The skew grew by 10 ps, and the 0.059 ns left in run R5 is now 0.049 ns. The new registers arrive at 3.001 to 3.407 ns at the slow corner, inside the start's window of 2.828 to 3.479 ns. The latest sinks are start registers of strips 1 and 2 (``edge2_at2``, ``u_ingress0.u_own_queue``), 10 ps later than in run R5. Their leaf and the whole trunk are wired as before and their leaf carries the same capacitance, but the new signal wires beside and across the trunk add up to 8 fF to 134 trunk nets, which the extraction reads as load. Keeping new wires off the trunk's neighbourhood was not tried.

``make equiv-eco`` proved the final netlist equal to the synthesized patched RTL (EQUIVALENT, with both netlists' scan held off). It failed (NOT-EQUIVALENT, on ``u_stage3.out_data`` and ``u_collector.roi_data``) on an earlier patch that rewired only the clock gate copies on the original enable net, and that patch was corrected to rewire every copy by name. Every other project check passed on the ECO's top: the flow gate, the floorplan check of the routed layout, trunk, clock slew, drop, TopMetal2 spacing, skew, flat timing, clock insertion, reset simulation, scan shift, the run-state probe, hand-off views and their read-back (``make eco-checks``).

Not checked
-----------

The timing of each new gate copy's clock pin was estimated in the stage from the start's extraction, and only the final extraction times it. The pick of leaves and places is greedy and was not compared with other orders. No gate-level simulation of the new tests beyond the sign-off command's own was run.

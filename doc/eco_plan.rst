ROI limit ECO plan
==================

Release 1.2 adds the per-frame ROI limit of the interface specification (section ROI limit) to the routed top of release 1.1 as a functional ECO. The partition ``sector_engine`` does not change. The frozen RTL, testbench, model and flow scripts stay as released, so that make still rebuilds release 1.1's databases. The change is a patch to a copy of the sources, and the ECO is a scripted stage on the top's final database of release 1.1.

Logic change
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - New registers
   * - ``axi_regs`` (``cfg_clk``)
     - ``ROI_LIMIT`` at word 0x00B joins the configuration range, so that a write is refused unless the block is stopped and drained. The read multiplexer gains ``ROI_LIMIT`` and ``ROI_DISCARDED`` (word 0x017), and ``ID`` reads version 2.
     - ``u_regs.roi_limit[11:0]``, reset 0, loaded by a configuration write through a hold multiplexer
   * - ``collector`` (``clk_core``)
     - The ``clk_core`` copy of the limit, loaded by the RUN pulse where it reaches the east end. Each triplet record taken into the receiver counts in ``kept``. Once ``kept`` equals a limit above zero, a further record is taken from the last collector stage and dropped in the cycle it arrives, whether the receiver has room or not, and ``truncated`` is set. The frame's token takes ``truncated`` into bit 27, and the limit as its count when ``truncated`` is set, as it enters the receiver, and clears both registers there.
     - ``u_collector.limit[11:0]``, ``u_collector.kept[11:0]``, ``u_collector.truncated``, reset 0
   * - ``cfg_sync`` (``clk_core``)
     - The counter ``ROI_DISCARDED``.
     - ``u_sync.roi_discarded[31:0]``, reset 0
   * - top level
     - Each drop goes west to the counter one register per strip, beside the other counts, so that every counter reads as a value of one cycle.
     - ``west_discarded[3:0]``, reset 0

The limit's copy is loaded four ``clk_core`` cycles after the other copies, when the RUN pulse has crossed the strips. A configuration write after the RUN is refused, and no record reaches the collector before the copy loads. A ``rst_cfg_n`` reset that reaches ``axi_regs`` in those cycles clears ``u_regs.roi_limit`` first, however, so the copy loads 0 and every frame runs without a limit until the next STOP and RUN. This is a defect of release 1.2 (release note, section Release 1.2). Releases 1.3.1 and 1.4.1 load the limit into ``cfg_sync``'s copy at the RUN's own edge with the other fields and carry it east through the strip registers to the collector. In release 1.2 the path from ``u_regs.roi_limit`` to the copy runs the length of the strip between the related clocks, in the 6.666 ns of a ``clk_core`` cycle.

``kept`` counts only records that enter the receiver, so it never passes the limit and never wraps. The token clears it as it enters, so records of the next frame, which enter behind the token, count from zero. With L = 0 no record is dropped and no token is rewritten, which gives release 1.1's behaviour.

The collector's output side is unchanged: ``roi_ready`` reaches none of the new logic, and the path from the collector to the ``roi_data`` pins, which has the 2.7 ns output budget, is not touched. The last collector stage's ready now includes the drop, which the stage reads from its own output registers and the collector's ``kept`` and limit, so the stage's pop of its bank and its up receiver gain one term.

Netlist change
--------------

No tool computes a functional patch, so the stage derives it. The patched RTL is synthesized with the frozen level's script and constraints. That netlist and release 1.1's final database are both simulated on the same random values at every register output, input port and macro output (81,920 values a net, in five groups with ones at 1/2, 1/8, 7/8, 1/32 and 31/32, so that wide comparisons are exercised). A register, clock gate or macro pin whose net takes other values is a changed pin. In the units that the RTL change touches (``u_regs``, ``u_sync``, ``u_collector`` and the top level's west registers), a pin with equal values is also proved equal by an SMT solver, because random values miss a narrow decode: the write response register reads the address compare of word 0x00B in about one value in 10,000, which simulation alone missed. An undecided proof counts as a change.

The fan-in cone of each changed pin is copied from the new netlist into the database down to registers, ports, macro pins and nets that the database already carries with the same values, each such reuse proved by the solver, and the reuses that it refutes are copied instead. A changed clock gate is rewired at every one of its layout copies. The old cone is removed where nothing else reads it.

.. list-table:: Patch of run X1 (the sign-off goal in parentheses)
   :header-rows: 1

   * - Item
     - Count
   * - changed pins
     - 117: ``u_regs.s_axi_rdata`` (32), ``s_axi_rresp[1]``, ``s_axi_bresp[1]``; ``u_collector.u_chain`` (69, the token's rewrite and the receiver's take); ``u_stage3`` (9, among them the enables of its two clock gates, rewired at 8 and 6 copies); ``u_bank3`` (5, its head pointer and prefetch count)
   * - new registers
     - 73
   * - cells added by the patch
     - 915: 73 registers, 794 copied gates, 24 gate copies and their ties, constants
   * - cells removed
     - 445 gates and buffers of the old cones
   * - cells added by the repair
     - 371, buffers and sizes on the changed nets only
   * - cells added in all
     - 1,286 (at most 1,500)
   * - start cells moved, start cells resized
     - 0, 0 (at most 0 moved)

Placement
---------

The new cells go into free sites of the top's strip. A unit's new registers stand at the point of its start registers, moved to the nearest square of 150 um of the strip with free room for three times their area, since the gates that they read come with them (the west end around ``u_regs`` and ``u_sync`` is full). A register of the westward pipeline stands beside the ``west_idle`` register of its strip. Each copied gate starts at the mean of what it connects to, nets of more than 12 pins left out, and the detailed placer then legalizes the new cells with every start cell locked. The fill is taken out for this and put back by the main flow's final stage. A pin that reads a reused net is then joined to the nearest copy of that net (a buffered copy with the same value) that has room under the fanout limit of 8.

Clocks, resets and scan
-----------------------

Every leaf of the top's tree around the collector, the registers and the counters drives its full 8 loads, and a new leaf buffer would load a trunk net. The new registers are therefore clocked as the plan's clock rules allow for gates: in groups of at most 5 within 60 um behind a new copy of the top's clock gate cell, whose enable is tied high and whose test enable is on ``scan_en``. Each copy takes one load of a leaf of its own clock that is not part of the trunk and has room, at most two copies a leaf and within 500 um. The leaf is picked for the arrival that the start's registers around the group see on the start's slow extraction, less the gate's own delay (0.240 ns, the mean of the start's gate copies), with the wire to the group counted at 0.0002 ns a micron and each micron weighed at 0.0003 ns against the leaf's other sinks. No trunk net gains or loses a pin, and the stage stops if one does. A copy drives one register fewer than the top's own, because its leaf may lie farther away.

Resets come from the domain's own synchronized reset net, joined at its nearest buffered copy. Every new register is a scan flop. The new registers of each clock are stitched in groups, broken where they lie more than 150 um apart along the strip, each group in nearest-neighbour order into the link of a chain of its own clock whose first flop lies nearest, with its scan enable from the nearest ``scan_en`` net with room. No chain end moves. The stage writes the new chain report, which the scan shift check reads.

Routing and finish
------------------

Only nets whose pins changed lose their wires. The router's keep-outs at the banks' supply pin ends go in as in the main flow, global routing runs incrementally, antennas are repaired, and the detailed router routes the changed nets. The repair then runs on the slow and fast extraction of the patched layout with the flow's margins, with every start cell, every new register and gate copy and every unchanged net held, and the changed nets are routed again. The main flow's trunk stage and final stage then run on the result: keep-outs out, fill, the router's DRC, the three corners' extraction, the GDS merged with release 1.1's partition and banks, and the final reports.

Paths lengthened
----------------

.. list-table::
   :header-rows: 1

   * - Path
     - Change
   * - the last collector stage's output registers, ``kept`` and the limit to the stage's pop and the receiver's entries
     - the drop compare, and the token's rewrite of bits 27 and 19:0
   * - ``u_regs.roi_limit`` (``cfg_clk``) to ``u_collector.limit`` (``clk_core``)
     - the length of the strip, in 6.666 ns
   * - ``u_sync.roi_discarded`` (``clk_core``) and ``u_regs.roi_limit`` to ``s_axi_rdata`` (``cfg_clk``)
     - two more words in the read multiplexer, in 6.666 ns from ``clk_core`` registers and 13.332 ns from ``cfg_clk`` registers
   * - new registers behind new gate copies
     - clock arrival of a group near the arrivals of the start's registers around it

Verification
------------

The ECO's final netlist is proved equal to the synthesized patched RTL with scan held off, by the sign-off command's equivalence check and by the project's equivalence run in CI. The patched testbench keeps every test of release 1.1 at L = 0 and adds the tests of the release 1.2 rows of the interface specification. The ECO's sign-off configuration includes the locked limits of the top, holds what the ECO does not change against release 1.1's final database, and has its own goals. Every project check of the released top runs on the ECO's top.

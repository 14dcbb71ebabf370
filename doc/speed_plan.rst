Speed plan for release 1.4
==========================

Release 1.4 is release 1.3's function at ``clk_core`` 165 MHz (6.060 ns) and ``cfg_clk`` 82.5 MHz (12.120 ns), in release 1.3's outline and pins. Setup is met at the slow corner with the long-life derates, OCV and 0.2 ns of uncertainty, hold at the fast corner. The port budgets stay in ns (hit streams 2.7, trigger 3.0, ROI 2.7, AXI4-Lite 6.7). Power at the bench's workload at 165 MHz must stay within 32.6 mW for the partition and 151.4 mW for the top with its partitions, and every other target of release 1.3 holds. The partition keeps its pins and outline while its utilization stays within 61% to 63%. Release 1.3 stays the 150 MHz grade, and its sources, flow and databases do not change.

Release 1.4's RTL is kept as plain files in ``grade165/rtl``, with ``grade165/rtl.diff`` against release 1.3's sources (``make g165-rtl-diff``). Its constraints are in ``grade165/constraints``, its settings in ``grade165/settings`` and its changes to release 1.3's flow in ``grade165/flow.patch``. The main flow builds both levels from them in a tree of its own (``make g165-route``).

Where the time goes
-------------------

Record T1 times release 1.3's final databases at the grade's clocks. Only the slow corner in the functional mode fails: 430 partition endpoints to -0.508 ns, 276 top endpoints to -0.593 ns and 1,940 flat endpoints. Release 1.3 was synthesized for 6.666 ns, so its operators kept little spare, and the period's 0.606 ns shows almost whole in every class that carries arithmetic. The classes, with their worst slack in the partition or at the top:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ns)
     - Cause
   * - coefficient sums (``pair_coeff``)
     - -0.508
     - logic depth, 24 cells a stage
   * - lanes' products, z line and circle compare
     - -0.475
     - logic depth, 27 to 32 cells
   * - outer-hit broadcast (r3 squared into the copies)
     - -0.486
     - logic depth
   * - pair generation and match queue
     - -0.395
     - logic depth
   * - bank fill counters
     - -0.297
     - logic depth
   * - SRAM read into the read registers
     - -0.135 (partition), -0.376 (top)
     - clock: 0.10 ns of effective advance against 5.89 and 6.03 ns of access
   * - configuration pins into the configuration gate
     - -0.088
     - logic depth: a 58-bit compare within half the period
   * - top's hit and trigger inputs into their receivers
     - -0.593
     - OCV across a 3.3 ns tree, paid as hold delay on the inputs
   * - ROI ready into the collector
     - -0.410
     - logic depth within the 2.7 ns budget
   * - reset pin into its synchronizer
     - -0.455
     - constraint: its bound counted the budget's reference arrival
   * - AXI4-Lite, ``cfg_clk`` crossings, hold
     - none within 0.6 ns, hold +0.033
     - -

The outline sets the second limit. Release 1.3's partition fills 62.8% of its core (807,603 um2 of 1,286,324 um2 with the SRAMs), so the grade can add about 2,800 um2 of cells, some 44 scan registers, before it leaves the 61% to 63% band. Release 1.3's RTL synthesized for the grade's clock grew by 12,000 um2 and reached 64% after the tree, with 227 congested gcells at global routing. Every measure below is therefore judged by what it costs in area as much as by what it gains.

Measures
--------

Each measure gives the figure behind it, its gain and its cost. Gains and costs are from the trial builds of the grade (``make g165-route`` at the commits named in record R7).

.. list-table::
   :header-rows: 1

   * - Measure
     - Figure
     - Gain
     - Cost
   * - S1. Synthesis targets the grade's clocks (the tree's constraints) with high effort and area weighed first (``tools/grade165.synth_options``).
     - T1: every arithmetic class 0.4 to 0.5 ns short, built for 6.666 ns.
     - At the estimate every logic class met the clock; the partition's worst path after the tree rose from -0.508 to -0.045 ns on release 1.3's RTL.
     - 6,000 um2 against the default effort at the same clock.
   * - S2. The partition's registers' tree starts five 8-drive buffers below the root buffer, and the banks hang on the root's net, with a planned advance of 0.85 ns (partition) and 0.9 ns (top). At the top a tap's distance is priced at 1 ns a mm, so that a bank's feeder stays near it. Run R8 takes the top's advance to 1.0 ns and keeps no tap that reaches the banks behind the target, which lifted ``u_bank3``'s read registers from +0.042 to +0.27 ns.
     - T1: 0.10 ns of effective advance; the partition's banks already hung on the first net below the root, 0.9 ns after the clock pin, and no earlier tap reaches them in less.
     - SRAM read from -0.135 / -0.376 ns to +0.084 / +0.126 ns. The banks' clock pins lead the registers' mean by 0.85 to 1.03 ns, more than the 0.7 ns skew limit, and stay out of the skew figure as in release 1.3, listed with these offsets: their reason is the read access of 5.9 ns, which leaves no room in the period without them.
     - The partition's latency grows by about 0.4 ns, which the top's tree follows, and the ``cfg_clk`` tree follows ``clk_core``'s latency at the crossing registers, as the flow has set its insertion target since release 1.1. A longer tree costs OCV on paths that leave it early: at the top's ports about 0.035 ns more early-capture derate and 0.065 ns more hold padding on the inputs, and 0.05 ns of late launch on the ROI outputs. Five buffers, 0.1 mW. The address, enable and data pins keep +0.17 ns.
   * - S3. The lanes' sum and circle compare are one stage, and the compare takes the two signs of tol - (a + b) and tol + (a + b) side by side, with no negation ahead of it. a and b are the product registers ``part_xy`` (x3 C1 + y3 C2) and ``part_r`` (r3 squared times C3, already shifted by 8), 29 bits each; the sums are 32 bits wide with the tolerance taken as unsigned. The test pipeline is five cycles: SRAM access, read register, r3 squared and copies, products, sum and compare. Every tag carried beside a test (valid, test, pass end, event end, overflow, pass slot) leaves the broadcast's tail one cycle earlier with it, and ``part_z_ok`` goes into the compare stage directly.
     - T1: the compare stage 27 cells deep at -0.165 ns; the sum stage had time to spare.
     - The ``det`` registers go (31 a lane, 155 a partition, 9,800 um2). The compare stage meets with three-operand sums.
     - None in area; the matches come one cycle earlier.
   * - S4. The z line compares abs(z3 - z_pred) with the tolerance the same way, in 19-bit sums with the tolerance taken as unsigned.
     - T1: the z line 32 cells deep at -0.472 ns.
     - Two three-operand sums in place of a difference, a negation and a compare.
     - None; ``part_z_ok`` keeps its value in every cycle.
   * - S5. The partition's configuration registers take their pins in every cycle, without the gate that opened on a 58-bit compare of pins and registers.
     - T1: -0.088 ns into the gate within half the period; after the tree of the first trial, the gate's enable was the worst endpoint at -0.633 ns and drew the repair's sizing.
     - The class leaves the critical list; the repair's area fell with it.
     - About 0.35 mW a partition (58 registers clocked in every cycle, less 13 gate copies). Each register keeps its value in every cycle, since the pins hold between RUNs.
   * - S6. Area: three pass slots in place of four, a match queue of eight entries in place of sixteen, and one z register of the outer hit for all five lanes.
     - The partition reached 63.2% of its core with S1 to S5. At the bench's workload and in the dense run the engines never took a fourth slot or more than eight queue entries: cycles and lane utilization are equal at seeds 1 to 6 (85.7% to 87.1%), and the dense run ends in the same cycle.
     - 150, 80 and 40 registers fewer (17,000 um2 by the count of scan registers alone). The routed partition went from 812,970 um2 (63.2%) to 799,601 um2 (62.2%) between the builds with and without S6, which differ also in the repair's choices.
     - None measured in throughput. A slot is released when the queue entry that ends its pass leaves the expander, after the last record of that entry, and the slot index counts modulo three. The queue reserves an entry at each issue and refuses the next issue once the reservations reach its depth, so it cannot be written when full at any depth; assertions in the bench check both rules. The z register drives ten inputs in each lane, which the repair buffers.
   * - S7. The top's hit and trigger receivers are held at the registers' mean arrival by a step of the tree stage, which puts buffers between a leaf and their clock pins where they lead it.
     - T1: release 1.3's receivers ahead of the budget's reference register.
     - In the grade's tree they already sit within 0.05 ns of the mean, and the step adds no buffer. The hold delay that stays on the inputs, about 0.6 ns on ``trig_valid``, is what OCV asks across the 3.7 ns tree: the budget counts from the reference register's midway arrival, the capture for hold from its late one.
     - None.
   * - S8. ``rst_core_n``'s bound is two ``clk_core`` periods, 12.120 ns, as ``rst_cfg_n``'s is one ``cfg_clk`` period.
     - T1: -0.455 ns. The arrival counts from the clock's edge at the pin through the budget's reference register (near 4 ns into the grade's tree) and the 2.7 ns budget, and the sign-off asks every input for that budget and every asynchronous input for a bound of this form.
     - The class passes.
     - The bound leaves the wire about 5 ns, where the routed wire takes under 0.2 ns, so it checks little; record R7 gives the routed delay. The synchronizer samples the pin at any time.
   * - S9. Each skid buffer's two entries have a gate each, opened by that entry's own write, and take the input with no select in front of them. The buffer's valid input then reaches the two gates' enables alone.
     - In the first routed trial of the top, ``trig_valid`` into ``u_trig.u_pin.entry`` read -0.023 ns in the flow: about 1.1 ns of write select and 0.6 ns of hold delay on the entries' data pins, where the data itself has the whole budget to spare.
     - The valid input drives an AND gate into each gate's enable, and the hold delay that OCV asks moves there with it.
     - One gate more in each of the 27 skid buffers; the entries are clocked as before, only on a write. Each entry keeps its value in every cycle, and release 1.3's single array becomes two registers, which the sign-off's RTL reader maps.

Measures not taken
------------------

More pipeline stages were the first answer to the arithmetic classes, and the architecture allows a test pipeline of up to eight cycles. A stage costs registers that the outline cannot hold: the lanes' products in two stages take about 115 registers a lane (36,000 um2 a partition), the coefficient sums over two more cycles about 100 registers (6,400 um2), and the outer hit's r3 squared a stage of its own 48 (3,000 um2). Synthesis with the lanes' product registers clocked 0.5 ns later saved only 3,400 um2 of operators, so a stage would not pay for itself. Useful skew on the lanes' product registers was tried: one 1-drive buffer on each leaf moved them 0.26 to 0.30 ns and broke the 0.5 ns clock slew limit at 16 pins, and the compare stage, which synthesis had built small, then missed by more than the products gained. Synthesis against 0.35 ns of uncertainty cost 8,700 um2 for what the repair buys at the same price. Fewer gate copies (within 80 or 90 um) and smaller tree buffers gave no area within the run-to-run spread of about 5,000 um2.

Timing after the measures
-------------------------

The test pipeline is five cycles from the outer-bank read to the match flag. The architecture allows at most eight, and lists seven with the products in two stages; release 1.3 had six with the products in one. ``tests/pipeline_depth.sv`` checks the depth in every run of the bench. Record R7 gives the slack by class after each build, among them the top's port classes, the z line after S6, hold at the banks' read registers and at the crossings, and the clock slew at the banks' pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Expected
   * - setup, slow corner, flow
     - partition about +0.1 ns, top about 0 ns; the top's inputs are the closest class
   * - hold, fast corner
     - as release 1.3, above +0.03 ns
   * - skew across the hierarchy
     - below 0.5 ns (0.419 ns in the first routed trial); no flip-flop is clocked apart on purpose. The SRAM clock pins stay out of the figure and are listed with their offsets.
   * - clock slew
     - below 0.5 ns, with the tree's five extra buffers at the partition's root
   * - drop
     - within 2.0% for the partition and 1.0% for the top, 3% in total, at the default and at the workload's activity at 6.060 ns; release 1.3 read 0.440% and 0.158%
   * - power at the workload
     - about 10% above release 1.3 for the frequency, less the registers that go, plus S5's 0.35 mW a partition and the repairs' larger cells: near 29 to 30 mW a partition and 133 to 137 mW with the partitions, within 32.6 and 151.4 mW. The sign-off's power check runs the workload at the SDC's period, and the drop's activity runs at 6.060 ns too (``bench.period`` of the grade's tree).
   * - partition utilization
     - 62.2% at the first routed trial

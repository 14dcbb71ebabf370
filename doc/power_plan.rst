Power plan for release 1.3
==========================

Release 1.3 is a new implementation of release 1.2's function, the per-frame ROI limit included, in release 1.2's outline and pins, with less power at the bench's workload. The targets are the sign-off command's ``power_mw`` at the workload: at most 27.3 mW for the partition and at most 136.2 mW for the top with its four partitions, 10% below release 1.2's 30.40 mW (record W4) and 151.40 mW (record W5). Every other target of release 1.2 stands, and no output of the block changes. The released sources stay as they are. Release 1.3's sources are release 1.2's patched sources with three more patches (``lp/gating.patch``, ``lp/activity.patch`` and ``lp/flow.patch``), and the main flow builds both levels from them in a tree of their own (``make lp-route``).

Where the power goes
--------------------

Record A1 breaks release 1.2's power down by group at the workload. In the partition the clocked cells dominate: the registers take 10.17 mW in the sign-off's count, the clock tree 5.40 mW and the 766 gate copies 2.77 mW, against 6.87 mW of logic (4.87 mW of it in the lanes) and 5.20 mW in the six banks. The top's own cells take 29.8 mW, of which 28.9 mW are in its 5,825 registers, 674 tree buffers and 1,069 gate copies, and only 0.44 mW in logic, since its data moves in few cycles. 2,873 of the top's 2,882 ungated registers hold their value in nearly every cycle.

The plan counts in the sign-off's terms. A register whose clock pin toggles in every cycle takes about 6.4 uW at the typical corner whether its data changes or not, a register behind a closed gate about 0.13 uW, and every gate copy about 3.2 to 3.6 uW, since its clock pin toggles in every cycle. A gate therefore pays where it is closed most of the time, and a copy that clocks one or two registers costs about as much as it saves. A bank read costs 26.0 pJ, a write 33.5 pJ and an idle cycle 0.3 to 0.5 pJ.

Changes
-------

Each change has the figure of record A1 that motivates it and its estimated saving at the workload in the sign-off's count, net of its own gate copies at an average of four registers a copy.

.. list-table::
   :header-rows: 1

   * - Change
     - Figure
     - Estimated saving
   * - G1. The two entries of every skid buffer are behind one gate whose enable is the buffer's write (``take``). Entries in gates of their own would save little more, since a buffer writes in under 5% of the cycles, and the sign-off's RTL reader takes two entries written on two gated clocks for a memory that it cannot map.
     - The entries of 24 skid buffers at the top (pin receivers, own and copy queues, feed, collector chain, stage receivers, ROI bank receivers, trigger receiver) and of the partition's hit receiver hold in more than 95% of the cycles: about 1,600 registers at the top, 70 in the partition.
     - top 8 mW, partition 0.35 mW
   * - G2. Each status counter, and ``ROI_DISCARDED``, is behind a gate whose enable is its own step.
     - ``u_sync.counters`` and ``u_sync.roi_discarded``, 256 registers, 1.59 mW.
     - 1.5 mW
   * - G3. The strip's copies of the configuration and the trigger-number hops of the marker lines are clocked only while they differ from the copy before them.
     - ``strip_engine_cfg``, ``strip_margin``, the edge copies and ``mark_number_hop``, 462 registers, 2.8 mW; the configuration changes only at RUN, a trigger number once an event.
     - 2.6 mW
   * - G4. In the partition, the configuration registers beside the pins are clocked only while they differ from the pins, each bank count and pair count only with its write, clear or hand-back, and the arbiter's spare record only when it is written.
     - ``circle_tol``, ``z_tol``, ``radius_ratio``, ``u_banks.count``, ``u_banks.pair_count``, ``u_arb.spare_data``: 177 registers, 1.1 mW.
     - 1.0 mW
   * - A1. An inner bank is read only for the first pair of each event and for a pair whose inner hit differs from the pair before it; a reset of the engine marks the next pair to be read too.
     - 94% of the inner reads repeat the last one (23,837 of 25,410 in set 0), 0.89 mW in each engine.
     - 0.8 mW a partition
   * - A2. The outer banks' read registers and the ROI banks' read register are clocked only in the cycle after a read of their bank.
     - ``u_bcast.read_word``, 60 registers, one set idle in every cycle; ``u_bank*.sram_out``, 124 registers at the top, 0.68 mW.
     - partition 0.15 mW, top 0.6 mW
   * - A3. The coefficient pipeline's gate stays closed while the pipeline is empty and nothing comes in.
     - ``u_pair_coeff.u_pipe_gate`` is open in 45.2% of the cycles for 390 registers, most of them while the pipeline is empty.
     - 0.4 mW
   * - F1. Gate copies are grouped by proximity: loads are cut in halves into chunks of at most 48, and within a chunk the two groups with the smallest joined box are joined while the group keeps within 6 registers and the copy span (60 um at the top, 70 um in the partition).
     - A build of release 1.3's changes with the released grouping had 942 copies in the partition, 233 of them with one register and 301 with two, since halving by count splits registers that lie apart from their neighbours. The same placement gives 720 copies with the new grouping within 60 um and 669 within 70 um, where the registers' clock pins reached 128 ps at the typical corner against the sign-off's limit of 150 ps. Within 80 um (626 copies) the partition's clock arrival fell so far that the top's pads before its clock pins came out as 1-drive buffers, with a trunk leaf jogging on Metal3 beside them.
     - 0.9 mW a partition (about 270 copies)
   * - F2. The partition's outline and the top's strip are held at release 1.2's sizes (settings ``outline_core_height`` and ``outline_strip_height``).
     - The floorplan scripts size both from the synthesized area, which the changes raise by 0.3% in the partition and 1.7% at the top; a first build came out one row taller in the partition (1,326.78 um) and three rows taller at the top (1,666.98 um).
     - none; keeps the outline and pins
   * - F3. The partition's clock tree is built from the 8- and 16-drive buffers only.
     - With most registers behind gates the partition's tree has fewer sinks, and with its 4-drive buffers the registers' mean clock arrival rose from 1.53 to 1.83 ns. The top's tree follows the partitions' arrivals, and at 3.83 to 4.09 ns the top's reset input missed its bound by 0.49 ns. With the larger buffers alone the mean arrival is 1.42 ns.
     - none; costs clock power against the 4-drive tree
   * - F4. The partition's configuration pins keep the nets that the port buffers leave (setting ``port_nets_kept``).
     - G4's compare reads the configuration pins, and timing repair hung one of its gates straight on ``cfg_radius_ratio[9]`` beside the pin's buffer, which the sign-off's check of a buffer at every port failed.
     - none; keeps the port buffers
   * - F5. Each tied pin gets a tie cell of its own, and a 1-drive buffer or inverter of a tie's chain that drives four pins or more gets the drive of four after routing.
     - The flow's timer takes a tied net for settled and repairs none of it, while the sign-off read 1.17 ns of slew at seven reset pins behind a chain of buffers from one tie.
     - none; keeps the slew limit
   * - F6. The trunk stage routes again a trunk net that the router drew at default width away from its pins, with keep-outs of the rule's spacing at the supply shapes beside it.
     - Builds of the top had a 0.34 um and a 0.77 um piece of a trunk leaf at 0.2 um width, 0.43 um from a supply via's Metal5 pad.
     - none; keeps the trunk rule
   * - F7. The partition's scan-out ports are driven by 4-drive buffers after routing (settings ``port_drive_ports`` and ``port_drive_cell``).
     - The top read up to 1.047 ns of slew at its scan-out buffers behind the partition's 1-drive scan-out buffers, which the top's repair cannot reach.
     - none; keeps the slew limit at the top

Together the changes come to about 3.7 mW a partition and 12.7 mW at the top's own cells, so the partition is estimated at 26.7 mW and the top with its partitions at about 124 mW. The implementation records give the measured figures.

Costs
-----

Timing. A new gate's enable must arrive before the gate's clock, which leads its registers by the gate's own delay, and meet the gate's setup time. The skid buffers' enables are the writes that already load the entries, one AND gate further on. At a pin receiver the write comes from an input port (``hitN_valid``, ``trig_valid``, the AXI valid inputs), with the input budget of 2.7 or 3.0 ns. The difference enables of G3 and G4 add a comparator and an OR tree of at most 142 bits a strip after registers that change only at RUN, or once an event for the trigger numbers. On the first build of these changes at the top, the worst setup slack of an enable from an input port was 1.07 ns and of a strip difference enable 1.11 ns at the slow corner. Every enable is timed at both corners in both modes by the flow and the sign-off, and none is excepted.

Skew, clock latency and clock slew. The new gates' copies are sinks of the tree in place of their registers, and each copy keeps to 6 registers, so a register's clock pin sees the drive of a released copy. F1 changes which registers share a copy and, in the partition, widens the span from 60 to 70 um, which the sign-off's clock-pin slew of 150 ps at the typical corner bounds. A register that moves behind a gate is clocked one gate delay later, and the tree over fewer sinks came out slower, which F3 answers. The skew across the hierarchy counts gates and registers, and the implementation records compare it with release 1.2's 0.651 ns (record X1).

Hold. Hold into a gate's enable is checked like hold into a register. The registers that move behind a gate are clocked later, so paths into them gain hold slack and paths out of them lose it, in functional and shift mode. The flow's hold repair covers both modes with its usual margins, and the implementation records count its cells against release 1.2's.

Area and outline. The comparators and gates of gating.patch add about 1.7% to the top's synthesized area (24,379 against 23,648 cells) and 0.3% to the partition's. F2 holds both outlines, so the partition's utilization rises by about 0.2 points, inside 61% to 63%, and the top's strip is filled slightly denser than the flow's own sizing would make it.

Scan. Every new gate's test enable is on ``scan_en``, so shift mode clocks every register as before. The new register of A1 (``u_pair_gen.inner_fresh``) is a scan flop like all others.

Reset. A new gate is open while its domain's reset is asserted, as the released configuration gates are, so registers with an asynchronous reset see the reset. A register that keeps a load condition (a skid entry, a counter, a bank count, the spare record) still holds by that condition in reset cycles, and a register that loads in every cycle in release 1.2 (a strip copy, a configuration register beside the pins) still loads in every reset cycle, so no register takes another value in reset either. The equivalence proof leaves both resets free. The reset nets gain the new gates' enables as loads, which the flow times.

Drop. Less current gives less drop; the grid is unchanged.

Registers that may take another value
-------------------------------------

gating.patch keeps every register's value in every cycle, since each enable is true whenever the register would load a value other than its own. activity.patch lets these registers and banks do less while nothing reads them:

.. list-table::
   :header-rows: 1

   * - Registers or pins
     - Change
     - Why no output changes
   * - inner banks' ``A_MEN``
     - no read for a pair whose inner hit is that of the pair before it in the same event
     - the bank's output holds the last read word until the next read, nothing writes a bank under search, and the first pair of every event and the first after a reset are read
   * - ``u_bcast.read_word[0..1]``, ``u_bank*.sram_out``
     - hold where they would reload the bank's unchanged output
     - a bank's output changes only after a read of it
   * - ``u_pair_coeff`` stage registers
     - hold while the pipeline is empty and nothing comes in
     - every output of the pipeline is qualified by its last stage's valid bit, which stays low
   * - ``u_pair_gen.inner_fresh``
     - new
     - marks the pairs whose inner hit must be read

Candidates not taken
--------------------

Larger gate copies. A copy of ``sg13g2_slgcp_1``, the kit's only gate cell with a test enable, drives at most 6 registers (Liberty's fanout of 8 and the clock-pin slew). With the released grouping a trial with a span of 120 um gave 653 copies in place of 875 but 2 clock pins over 0.5 ns at the slow corner, and was dropped. F1 takes the span to 70 um in the partition only.

Smaller clock buffers. The partition's tree with the 4-drive buffers took 3.2 mW against 5.3 mW with the 8- and 16-drive ones, but its latency rose by 0.3 to 0.45 ns and the top's reset input missed its bound (F3). A tree without the 16-drive buffer could not place the banks' clock advance (no tree net early enough), and one of 4-, 8- and 16-drive buffers left the mean arrival at 1.65 ns. None is taken.

Cells that repair upsized or buffered on paths with slack. The partition's repair buffers take 1.07 mW and the top's 0.22 mW. A trial of the repair's power recovery after the tree's setup repair, keeping 0.3 ns of setup slack, changed no cell, so nothing is taken.

Hold delay at the top's inputs. The top's input paths carry about 1.3 ns of hold delay cells, because their receivers are clocked about 0.66 ns ahead of the port budget's reference register. These cells take 0.033 mW at the workload (record A1), since the inputs change in few cycles. Moving the receivers' clock later in the top's tree would take up skew margin (0.049 ns at release 1.2) for no measurable power, so it is not taken.

Operands of waiting lanes. The broadcast copies already hold while no outer hit is broadcast, so the multipliers' operands hold too, and a lane without a pair in a pass sees new operands only in the last pass of an event. Gating each lane's three stage registers (products, sum, compare) with the test that enters them would save about 0.3 mW a partition after its 15 new gates' copies, but in a trial build it raised the partition's mean clock arrival by a further 0.15 ns, and with the larger buffers of F3 the partition missed setup by 0.021 ns after repair, so it is not taken.

Outer reads. Every outer read's data reaches the lanes (record A1), so the outer banks keep their reads.

Verification
------------

gating.patch is proved by the equivalence checker: release 1.2's synthesized patched RTL against the same RTL with gating.patch, synthesized with the same script, registers paired, every new gate read as the enable that it stands for, and scan held off (``make equiv-lp-gating``, in CI). activity.patch is tested by a lockstep bench (``tests/``), which runs release 1.2's RTL beside release 1.3's on the locked bench's stimulus and compares every output of the top and of each partition in every cycle, and by the locked bench itself. The sign-off command's equivalence checks hold the final netlists of release 1.3 to its synthesized netlists and to its RTL, and its mutants and coverage run on the new RTL with the lockstep bench as an extra bench. Each implementation run is recorded with the power by group against runs R5, X1 and W5.

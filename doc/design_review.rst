Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked from the requirements and the plan alone. Each reader took one class of failure (ordinary operation; limits, errors and mode changes; budgets) and reported only faults shown by a concrete case. A second reading of the plan added five cases (R1 to R5). A reading of the frozen RTL against the interface specification added F1 to F5; the fix of F1 is the one RTL change after the freeze. A reading of the ROI limit ECO plan of release 1.2, by a reader who had only the interface specification and the ECO plan, added E1 to E12; the ECO plan was changed for E1 to E6 before its stage was run as recorded. A reading of the power plan of release 1.3, by a reader who had only the interface specification, the plan and the power plan, added LP1 to LP8; the power plan was changed for each before the implementation runs that are recorded. A reading of the speed plan of release 1.4, by a reader who had only the specification, the plan and the speed plan, added V1 to V15; the speed plan was changed for each, and no finding showed a fault in the RTL as built. The table keeps each finding, its fix, and the bench run or layout run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A sender that sees ready through a register repeats a record when ``roi_ready`` goes 0, 1, 1, and loses one on 1, 0. The same holds at ``trip_`` and the AXI B and R channels.
     - high
     - Senders load their output register with the ready input directly. Receivers register data, valid and ready behind a two-entry skid buffer.
     - ``ready`` (random ready on ``roi_ready``, ``s_axi_bready``, ``s_axi_rready``; every record and response counted once)
   * - D2
     - A core reset alone while the streams are at different events pairs stream 1's event k with stream 0's event k+1 for good.
     - high
     - Markers carry the low 16 bits of the trigger number. The event alignment resolves each marker set against the trigger queue and drops whole events until all agree.
     - ``core_reset``, ``align``
   * - D3
     - A one-cycle ``clk_core`` pulse is missed by ``cfg_clk``, a ``cfg_clk`` strobe acts twice in ``clk_core``, and an asynchronous ``rst_cfg_n`` clears registers at an unrelated time.
     - medium
     - Counters live in ``clk_core``. A strobe becomes one ``clk_core`` pulse by an edge detect. Each reset asserts and releases through its own synchronizer, with a minimum length of 4 cycles of its clock, derived in the plan (section Resets).
     - ``axi`` (counters on consecutive cycles), ``reset_min`` (reset in each cycle of a command transfer)
   * - D4
     - Two configuration writes in traffic give one event two settings, and the overlap margin changes halfway through an event.
     - medium
     - Configuration is written only while stopped and drained, and RUN loads it into the ``clk_core`` copy. A write otherwise returns SLVERR. A RUN that finds a stream in the middle of an event clears the alignment's clean flag, so the first event resolved after it is dropped. Beats that a stream took behind its held marker take the configuration loaded when the marker is released.
     - ``axi``
   * - D5
     - Inner overlap copies take bank space and tests in the neighbor, yet can never be reported there. At 256 owned inner hits plus 40 copies, owned hits are lost.
     - medium
     - Only middle and outer hits are copied.
     - ``overflow`` (256 owned inner hits and inner hits inside both margins)
   * - D6
     - With one bank swap per event, the pipeline restarts at every event, and the marker rule ties all engines to the slowest. The throughput falls to half the peak.
     - high
     - Inner and middle banks change over while the last pass runs, each fork destination has its own queue, and the goal is lane utilization of at least 85% on the stated Poisson workload.
     - ``workload`` (figures ``triplet_tests_per_cycle`` and ``lanes``, goal ``lane_utilization_pct``)
   * - D7
     - A pass swap at the last outer read changes the pair under tests still in the lane pipeline, which are then judged against the next pair.
     - high
     - A lane reads its pair registers only in the stage where the outer hit enters, and the swap is aligned to it. Later stages carry the pass tag.
     - ``directed`` (triplets on the last and first outer hit of a pass, across an event boundary, fewer outer hits than pipeline stages)
   * - D8
     - A 16-entry record FIFO with a stall rule that counts tests in flight lets the broadcast issue in 3 of 7 cycles.
     - high
     - One match-queue entry per broadcast cycle, deeper than the pipeline plus drain, and the stall counts entries.
     - ``workload``, ``dense`` (``roi_ready`` low for long stretches)
   * - D9
     - Six full-width lanes give 34,000 to 50,000 cells per partition and a die of 7.6 to 8.8 mm2.
     - high
     - Coefficients truncated to 18 bits, and LANES set at the first synthesis to the count nearest 28,000 cells.
     - run S1 record (S1 and S2: first synthesis and the lane count): cells and area for 4 to 7 lanes, LANES 5 chosen
   * - D10
     - One copy register per lane pair drives 64 gates and 400 um of wire, 1.59 ns rise at the slow corner.
     - medium
     - One kept copy register per lane, buffered inside the first product stage.
     - run P2 record (P1 and P2: the outline): no broadcast net of the placed partition over fanout 8 or 1.0 ns
   * - D11
     - Channels of 40 um between stacked SRAM rows failed global routing, and the spine is too small for the coefficient logic.
     - medium
     - Rows 1 and 2 face each other across a 100 um channel, row 3 lies back to back under row 2, a 150 um spine, ``pair_coeff`` at the top of the lane area.
     - run R3 in the run table: the partition routes with no router violation after 64 gcells over capacity at global route. The congestion figures and map of the partition's global route: run R4 record, section Congestion (78 gcells over capacity, all cleared by detailed routing)
   * - D12
     - SRAM access with the aging derate leaves about 0.1 ns of a 6.666 ns period, and an advance on every SRAM takes most of the skew budget.
     - medium
     - SRAM outputs go straight into a register. SRAM clocks get a planned advance, listed apart from the flip-flop skew figure.
     - flat timing and the skew report of run R3: setup +0.080 ns across the hierarchy, SRAM clocks 0.46 to 0.61 ns ahead of the mean flip-flop arrival, skew 0.550 ns without them
   * - L1
     - ``cfg_clk`` latency is not matched by following the same route, because the trees share no cells.
     - low
     - ``cfg_clk`` gets the ``clk_core`` latency at the crossing registers as its insertion target. Hold repair covers the rest.
     - flat hold of run R3 (+0.037 ns at the fast corner over every endpoint, the crossing registers included) and the crossing slacks of run I1 (hold 0.134 ns and 0.136 ns at the fast corner)
   * - L2
     - r^2 at x = y = -512 is 2^19 and needs 20 bits.
     - low
     - r^2 is 20 bits unsigned.
     - ``directed`` (corner coordinates)
   * - R1
     - A record of an event's last pass looks up its inner hit in a bank that has already changed over, so it carries event n+1's or n+2's hit, more likely under ROI backpressure.
     - high
     - The inner hit of each lane is kept in a pass table of four slots, written at pair load and freed once every match of the pass is expanded.
     - ``directed`` (last pass with inner index 15 under backpressure)
   * - R2
     - After a lost event on one stream, the alignment either waits for ever at the old trigger or reports an event whose hits were dropped.
     - high
     - Only older sources advance, triggers included. The event at which all first agree is dropped when its slot is unclean, and the block resumes at the next event.
     - ``align``
   * - R3
     - After a core reset in mid-event, the rest of the event and its marker agree with a trigger that arrives later, so a truncated event passes as complete.
     - high
     - A core reset clears the clean flag, so the first event resolved afterwards is dropped and counted.
     - ``core_reset``
   * - R4
     - Clock slew is judged at the typical corner only, so a pin at 0.45 ns typical and about 0.6 ns slow passes.
     - medium
     - The tree is built against 0.5 ns at the slow corner, and the project's clock-slew report reads every clock-tree pin at every corner and mode.
     - clock-slew report of ``make signoff``; run R3: worst 0.243 ns (partition) and 0.329 ns (top) at the slow corner, and register clock pins at most 126 ps and 117 ps at the typical corner in the whole sign-off runs
   * - R5
     - With write priority in a single-port ROI bank, the output waits while the engine writes, and a full bank gives half rate.
     - medium
     - Reads have priority, the engine's writes are held through ``trip_ready``, and records bypass the SRAM when it is empty.
     - ``dense`` (output rate while records wait)
   * - F1
     - A RUN served at the ``cfg_clk`` edge at which the synchronized ``rst_core_n`` falls, or one ``clk_core`` cycle before it falls, passes the check of the in-reset bit, because ``cfg_clk`` still samples the ``clk_core`` logic out of reset. Its strobe reaches ``cfg_sync`` in reset and is lost, yet the write answers OKAY, and software that trusts it waits for frames for ever. The window is one ``cfg_clk`` cycle at every reset length.
     - high
     - A RUN that passes the check holds the slave while its strobe is high and is answered in the next ``cfg_clk`` cycle from STATUS.running, which only a strobe that acted can set, so a lost strobe gets SLVERR. The edge detect in ``cfg_sync`` leaves reset as if the strobe were already seen, so a strobe that outlasts a one-cycle core reset is dropped instead of acting after its SLVERR.
     - ``run_reset`` and ``make probe`` (run B3: 38 RUN writes against the run state, 2 lost with OKAY before the fix, none after). Fixed
   * - F2
     - The interface gives each reset a minimum of 4 cycles of its own clock without a derivation, and no run shows what a shorter pulse does.
     - medium
     - The plan (section Resets) derives 3 ``clk_core`` cycles for ``rst_core_n`` and 2 ``cfg_clk`` cycles for ``rst_cfg_n`` from the synchronizers, the engines' two stages, the sampling of the in-reset state and the command edge detection, and says what a shorter pulse does. The specified 4 stand.
     - ``reset_min`` with ``+reset_cycles`` from 1 to 6, each reset alone and both together, seeds 1 to 3 (run B3). Fixed in the plan, design unchanged
   * - F3
     - The minimum-length run relies on the simulator's random start, and no record shows that the state before reset differs from run to run.
     - low
     - None needed in the design.
     - ``make probe`` prints registers before the first edge at three seeds, all different, and the reset runs pass at seeds 1 to 5 (run B3). Already handled; the sign-off command starts its ``reset_min`` from one fixed seed
   * - F4
     - The access after a ``cfg_clk`` reset is issued while ``rst_cfg_n`` is still low, and only its value is checked.
     - medium
     - None needed in the design.
     - ``first_access``: an AXI write and read, a beat on each stream and a trigger in the first cycle in which each reset has ended at the logic, with when each is taken and its outcome (run B3). Already handled
   * - F5
     - The D11 row names a placement and global-route record with the congestion map that no record held.
     - low
     - The R4 record gives the partition's global-route congestion figures and map.
     - run R4 record, section Congestion, and ``doc/images/sector_engine_congestion.png``. Fixed
   * - E1
     - The collector marked records past the limit as they entered its receiver and dropped them at the head. With L = 1, three records of engine 0 and ``roi_ready`` low, the second record waits behind the first, and nothing is discarded while ``roi_ready`` stays low.
     - high
     - Records past the limit are taken from the last collector stage and dropped as they arrive, whatever the receiver holds. The specification states the case that remains: a record behind kept records that have not yet entered the collector waits with them.
     - ``first_access,limit`` (``limit_backpressure_order``). ``limit_backpressure``, which checks the request that a discarded record never holds an engine or a bank in every case, fails and is listed (run B4)
   * - E2
     - A new gate copy's clock pin, picked for its registers' neighbours less the gate's delay, could land ahead of every existing sink and widen the skew past 0.7 ns.
     - high
     - The leaf is picked for the arrival of the start's registers around the group, whose gated and ungated registers both count, and the stage reports the new gate pins' arrivals.
     - ``make check-skew`` on the ECO's top: the new registers arrive at 3.001 to 3.407 ns at the slow corner, inside the start's window of 2.828 to 3.479 ns, and the skew is 0.651 ns (run X1)
   * - E3
     - A leaf 800 um away adds about 0.15 ns of wire and a slower input slew at the gate, which the fixed gate delay does not count.
     - high
     - The wire is counted at 0.0002 ns a micron, the reach is 500 um, and a leaf takes at most two copies.
     - clock slew check and register arrivals of the final reports, 3.077 to 3.479 ns against 3.067 to 3.469 ns in run R5 (run X1)
   * - E4
     - A copy's load on a leaf moves the leaf's existing sinks later, which no repair with every start cell held can undo.
     - high
     - Leaves whose sinks lie within 30 ps of the latest start register take no copy, and a leaf takes at most two copies.
     - ``make check-skew`` (run X1): the latest start sinks moved 10 ps, from the new wires' coupling onto 134 trunk nets, not from a copy; listed in the release note
   * - E5
     - The point at which the token clears ``kept`` and ``truncated`` was not stated; cleared as the token leaves the head, the next frame's record would be marked.
     - medium
     - Both clear as the token enters the receiver, before any record of the next frame (ECO plan, section Logic change).
     - ``first_access,limit`` (``limit_backpressure_order``: a cut frame followed by frames without triplets, with ``roi_ready`` low)
   * - E6
     - Counting every record in ``kept`` carries a second record with L = 1 once ``kept`` has passed L, and wraps at 4,096.
     - medium
     - ``kept`` counts only records that enter the receiver, so it stops at L.
     - ``first_access,limit`` (``limit_one``, ``limit_cut``). L = 4,095 with more than 4,096 records is not run
   * - E7
     - Hold on the new scan links and crossings in shift mode was not covered.
     - medium
     - The ECO's repair runs hold with ``scan_en`` and ``test_mode`` free, so both modes.
     - flat timing, shift mode hold +0.052 ns at the fast corner; scan shift through all 20 chains of the top (run X1)
   * - E8
     - An equivalence against the netlist that the patch came from would not see a synthesis or patch fault.
     - medium
     - The final netlist is proved equal to the synthesized patched RTL, and the sign-off command's rtl check compares it with the patched RTL sources.
     - ``make equiv-eco``; sign-off ``equiv`` and ``rtl`` of the ECO configuration (runs X1, W5)
   * - E9
     - The test list missed back-to-back frames with a waiting trailer, several records past L, L = 4,095 beyond 4,096 records, a cut frame followed by an empty frame, RUN changing L both ways, a minimum-length ``rst_core_n`` in every cycle of a discard, and random limits.
     - medium
     - Tests added where the bench could reach them in one run.
     - ``first_access,limit`` covers waiting trailers, several records past L and a cut frame followed by empty frames; ``workload +roi_limit=8`` and ``limit_throughput`` one limit each. Not run: L = 4,095 beyond 4,096 records, RUN changing L in both directions, a minimum-length reset in every cycle of a discard, random limits (run B4)
   * - E10
     - The plan gave the ``ROI_DISCARDED`` read path 13.332 ns; a ``clk_core`` register read at a ``cfg_clk`` edge has 6.666 ns.
     - low
     - Corrected in the ECO plan's table of paths.
     - sign-off slack of the ECO configuration (run W5)
   * - E11
     - The specification said that the engines use the limit; only the collector does.
     - low
     - Corrected in the interface specification.
     - none needed
   * - E12
     - The plan's count of changed pins did not add up with the clock gate copies counted.
     - low
     - Pins and copies are counted apart.
     - ECO plan, table of the patch (run X1)
   * - LP1
     - The rule "read the inner bank only when the inner hit differs from the last one read" keeps a stale word where event k+2 refills the same set and its first inner hit sits at the same index as the last one read there, or after a core reset in mid-search, so records would carry another event's inner hit.
     - high
     - The first pair of every event and the first pair after a reset are read whatever the index (``inner_fresh`` is set at each event's end and by reset). The power plan states the rule so.
     - lockstep bench, all twelve runs, among them ``core_reset``, ``align``, ``dense`` (record B5)
   * - LP2
     - F1's saving did not follow from the copy counts that the plan gave, which left the partition's estimate near its target.
     - medium
     - F1 is stated from one placement with both groupings (942 against 720 copies), and each implementation run gives the measured power by group.
     - implementation run record R6
   * - LP3
     - A skid buffer's enable at a pin receiver comes from an input port with a 2.7 or 3.0 ns budget and must meet the gate's setup one gate delay ahead of the register.
     - medium
     - Measured: 1.07 ns of setup slack on the first build at the slow corner; the enables are timed like every path and none is excepted.
     - flow gate and sign-off slack of each implementation run
   * - LP4
     - The difference enables add a comparator and an OR tree after long strip hops, and the trigger numbers change once an event.
     - medium
     - Kept, since the equivalence check proves them cycle for cycle; a RUN-pulse enable would rest on the pulse's alignment with the shadow load, which differs when RUN and STOP meet. Measured 1.11 ns of setup slack at the slow corner on the first build.
     - ``make equiv-lp-gating``; flow gate and sign-off slack
   * - LP5
     - The floorplan scripts size the outline from the synthesized area, so the added cells move release 1.2's outline.
     - medium
     - Confirmed on the first build (partition 1,326.78 um, die 1,666.98 um tall). F2 holds the partition's core height and the top's strip height at release 1.2's, and the top's configuration holds ports, pins, pin order and outline by its ``[frozen]`` table.
     - ``[frozen]`` of ``roif_lp``; routed floorplan check
   * - LP6
     - Several savings left out their own gate copies, and the summary did not match the list.
     - low
     - Every estimate is net of its copies, and the summary adds up the list.
     - power plan; measured power in the implementation records
   * - LP7
     - A gate that opens in reset seemed to let a register load in reset cycles where release 1.2 holds it, against the claim that every value is kept.
     - low
     - No register changes: registers with a load condition keep it inside the gated process, and the others load in every cycle in release 1.2 too. The equivalence proof runs with both resets free.
     - ``make equiv-lp-gating``; ``reset_min``, ``core_reset``, ``cfg_reset`` in the lockstep bench
   * - LP8
     - Registers moved behind gates are clocked one gate delay later, which costs hold on paths out of them and shift hops, and may move skew.
     - low
     - The implementation records give the hold cells added against release 1.2, the skew across the hierarchy and the partitions' clock arrivals; F3 holds the partition's arrival.
     - implementation run records; flat skew and timing checks; scan shift
   * - V1
     - The circle compare as two signs needs 32-bit sums: at 31 bits, a tolerance of 2^30 - 1 and D = +1 overflow and miss; a tolerance taken as signed matches nothing.
     - high
     - The speed plan states the widths: 32-bit sums of the two 29-bit product registers, the tolerance taken as unsigned. The RTL has them so.
     - ``make formal-g165-lane``, the match next state equal to release 1.3's for every value of products and tolerance
   * - V2
     - The z compare as two signs needs 18 bits or more: at 17 bits a z tolerance of 0xFFFF and a difference of +1 overflow.
     - high
     - 19-bit sums with the tolerance taken as unsigned, stated in the speed plan.
     - ``make formal-g165-lane`` (``part_z_ok`` for every value); ``make equiv-g165-kept``
   * - V3
     - The top's port classes had no figure after the grade's longer tree, which costs OCV on the inputs' setup and hold and on the outputs' launch.
     - high
     - The costs are in S2; record R7 gives every top port class after the tree in the flow and in the sign-off timing.
     - record R7; sign-off slack of ``roif_165``
   * - V4
     - A tag that keeps release 1.3's extra stage while the lanes lose theirs would report a triplet with the previous pass's slot and inner hit, across a bank change-over another event's.
     - medium
     - Every tag moves with the test in the broadcast's tail (S3).
     - the compare bench, every ROI record against release 1.3's on the twelve locked runs; ``tests/pipeline_depth.sv``
   * - V5
     - With three pass slots, a slot released when its last entry leaves the queue rather than after its last record would be written while records still read it; with ``roi_ready`` low the load must wait for a slot.
     - medium
     - The release rule is stated (after the entry's last record); an assertion checks that no slot is written while a queue entry refers to it.
     - ``tests/match_queue.sv`` in ``make g165-compare``; ``ready`` and ``dense`` runs with ``roi_ready`` low stretches, compared with release 1.3
   * - V6
     - A queue of eight with a stall decided one cycle late could be written when full under backpressure with dense matches.
     - medium
     - Entries are reserved at issue and the next issue is refused once the reservations reach the depth, so the queue cannot overflow at any depth; an assertion checks it.
     - ``tests/match_queue.sv`` in ``make g165-compare`` (the queue full at 8 of 8 in both runs); ``dense`` and ``ready`` runs
   * - V7
     - One z register drives fifty inputs across five lanes ahead of what was the deepest lane path.
     - medium
     - Record R7 gives the lanes' z class after S6; the way back is one copy a lane, 40 registers.
     - record R7
   * - V8
     - The larger bank advance costs hold at the read registers, slew on the root net and trunk stubs at the banks.
     - medium
     - Record R7 gives hold at the read registers and at the SRAM pins at the fast corner, the slew at the banks' clock pins and the trunk report.
     - record R7; layout checks (trunk, clock slew); sign-off slack and electrical
   * - V9
     - If ``cfg_clk``'s insertion target did not follow the longer ``clk_core`` tree, the crossings would lose 0.4 ns of hold.
     - medium
     - The flow sets ``cfg_clk``'s insertion target from ``clk_core``'s latency at the crossing registers, as since release 1.1; record R7 gives flat hold at the crossings.
     - record R7; flat timing check; sign-off slack
   * - V10
     - The power figures named no run, and activity at 6.666 ns would undercount the data nets' toggles.
     - medium
     - Power is the sign-off's count at the SDC's period; the drop's workload activity runs at 6.060 ns in the grade's tree.
     - sign-off power of both configurations (record W7); ``check-ir-workload``
   * - V11
     - A bound of 12.120 ns on ``rst_core_n`` checks almost nothing of a wire that takes a fraction of a nanosecond.
     - low
     - The speed plan and the constraint say what the bound counts and how little it checks; record R7 gives the routed delay. The sign-off asks every input for its budget and every asynchronous input for a bound of this form.
     - record R7
   * - V12
     - The banks' offsets now exceed the whole skew limit, and the reason for leaving them out of the figure rested on 0.5 ns.
     - low
     - The speed plan lists the offsets (0.85 to 1.03 ns) and their reason; the skew report lists every bank's offset.
     - flat skew check
   * - V13
     - The utilization figures of S6 did not add up from one build.
     - low
     - S6 names the two builds whose figures it gives.
     - speed plan
   * - V14
     - The drop was given as one figure without the levels' shares.
     - low
     - The expected drop is given for each level against 2.0% and 1.0%.
     - drop check at both activities
   * - V15
     - The depth against the architecture, the plan's four slots and per-lane copies, and the interface page's clocks were out of date for the grade.
     - low
     - The speed plan states the depths of the architecture and of both releases; the integration notes' section on the grade gives its clocks, its clock insertion and what changed against the plan.
     - integration notes, section Release 1.4

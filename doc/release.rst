Releases
========

Pisanite-ROIF is released as the top level ``roif`` with its four hardened ``sector_engine`` partitions. A release is named by its number and the commit that it was built and judged from. The repository carries no tags, so a release is checked out by its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Record
   * - 1.3.1 and 1.4.1
     - ``8e5dde8``
     - REL6: releases 1.3.1 and 1.4.1
   * - 1.4
     - ``732f93a``
     - REL5: release 1.4
   * - 1.3
     - ``f62ec27``
     - REL4: release 1.3
   * - 1.2
     - ``d19f545``
     - REL3: release 1.2
   * - 1.1
     - ``51ab140``
     - REL2: release 1.1
   * - 1.0
     - ``3a8eb0e``
     - REL1: release 1.0

Releases 1.3.1 and 1.4.1
------------------------

Releases 1.3.1 and 1.4.1 are commit 8e5dde8. They mend three run-control defects in both grades: release 1.3.1 is the 150 MHz grade of release 1.3, and release 1.4.1 the 165 MHz grade of release 1.4. Their release run from empty builds, in clones beside the locked limits, passed ``.ci/run`` and ``make signoff``, ended in SIGNOFF PASS under ``--release`` at the four configurations, and rebuilt releases 1.1 to 1.4 byte for byte from clones of their own commits (record REL6: releases 1.3.1 and 1.4.1). Each keeps its release's outline, pins, pin order, partition and clocks, and changes only the function named below and the top's layout. Releases 1.0 to 1.2 stay as released, and the defects stand in them as known.

.. list-table:: Defects mended (record B6)
   :header-rows: 1

   * - Defect
     - Rule broken (interface specification)
     - Cause
     - In releases
   * - A RUN that acts just before a ``rst_cfg_n`` reset runs with no ROI limit, and so does every frame until the next STOP and RUN.
     - Clocks and resets, ROI limit
     - The collector loaded its copy of ``ROI_LIMIT`` when the RUN pulse reached the east end, four ``clk_core`` cycles after ``cfg_sync`` acted, and the reset could clear the register first.
     - 1.2, 1.3, 1.4
   * - A STOP to a stopped, drained block lowers STATUS.drained for its settling time, and a configuration write or a RUN then returns SLVERR.
     - Run control
     - Every STOP pulse loaded the settling count and cleared drained.
     - 1.0 to 1.4
   * - A hit taken behind a held marker, waiting across STOP and RUN, has its overlap copy decided from the old EDGEn and the new OVERLAP_MARGIN.
     - Engines and overlap, Run control
     - The edge products were registered as the word entered stage 2 and compared with the margin as it left.
     - 1.0 to 1.4

Changes
~~~~~~~

- RTL: ``cfg_sync`` copies ``ROI_LIMIT`` into ``clk_core`` with the other configuration fields at the RUN's own edge, and the strip registers carry the copy east to the collector, so no ``clk_core`` register depends on ``rst_cfg_n``. Only a STOP that finds the block running loads the settling count and lowers drained. ``hit_ingress`` takes a waiting word's edge products again in the cycle in which ``open`` rises, when the RUN's edges and margin reach its strip. Release 1.3.1's sources are release 1.3's with ``lp/run_control.patch`` after ``lp/activity.patch``; release 1.4.1's are the plain files in ``grade165/rtl``.
- Check: the routed floorplan check follows inverters back from a scan-out port, since repair put inverter pairs at five of release 1.4.1's scan outputs (run R9).
- Test: ``tests/run_control_tb.sv``, a directed testbench at the block's ports with one run for each defect, fails on releases 1.3 and 1.4 and passes on releases 1.3.1 and 1.4.1 (``make lp-run-control``, ``make g165-run-control``, in CI and in each grade's project checks). Both top configurations run it as an extra bench. The lockstep bench (release 1.3.1 against release 1.2) and the compare bench (release 1.4.1 against release 1.3.1) pass 12 of 12, since no run of the locked bench meets the three cases.
- Layout: each grade's top is laid out anew by the main flow from its mended sources with its release's settings (run R9). The limit's strip copies have clock gates of their own, which leaves the strips' configuration gates as in releases 1.3 and 1.4. The partitions' final DEF and GDS are those of releases 1.3 and 1.4 byte for byte, since their sources do not change.
- CI: ``make ci`` runs coverage and mutants under release 1.4.1's configurations and the placed floorplan, reset, scan shift and run-state checks on its tree; release 1.1's coverage, mutants and those checks move to ``make signoff-older``, and release 1.3.1's coverage and mutants run in ``make signoff``. At the release commit ``.ci/run`` took 56 min 4 s; from commit 773b232 on, which changes nothing else,, the bench groups run beside the layouts, and it took 34 min 26 s (record C3).
- Sign-off: both grades signed off again at their four configurations (record W9) with every project check (``make lp-checks``, ``make g165-checks``). Release 1.3.1's top holds its ports, pins, pin order, outline and TopMetal layers to release 1.2's final top, and release 1.4.1's to release 1.3.1's (``[frozen]``, 8 of 8 each).

.. list-table:: The tops' figures (runs R9 and W9)
   :header-rows: 1

   * - Figure
     - 1.3.1
     - 1.4.1
   * - sign-off setup / hold slack, top
     - +0.263 / +0.095 ns
     - +0.234 / +0.093 ns
   * - flow setup slow, top / flat
     - +0.093 / +0.088 ns
     - +0.076 / +0.001 ns
   * - flow hold fast, top / flat
     - +0.069 / +0.062 ns
     - +0.064 / +0.064 ns
   * - power at the workload, with the partitions
     - 124.20 mW (goal 136.2)
     - 130.00 mW (goal 151.4)
   * - ``clk_core`` skew across the hierarchy
     - 0.536 ns
     - 0.470 ns
   * - ``cfg_clk`` at the pins against ``clk_core``
     - 0.168 ns ahead to 0.159 ns behind
     - 0.201 ns ahead to 0.201 ns behind
   * - static drop in total, VDD, default / workload activity
     - 0.762% / 0.311%
     - 1.151% / 0.449%

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The third mend rests on RUN being taken only while the block is drained, so that no word enters stage 2 in the cycle in which ``open`` rises. The run-control bench reads only the ports and does not tell that form from one that takes the products again in every cycle of the wait (record B6).
- ``cfg_clk`` may arrive between 0.168 ns ahead of and 0.159 ns behind ``clk_core`` at the pins in release 1.3.1, against 0.176 and 0.163 ns in release 1.3, so a chip's tree built for release 1.3 must be checked against the narrower window; release 1.4.1 allows 0.201 ns either way, against 0.203 and 0.154 ns in release 1.4 (integration notes, section Releases 1.3.1 and 1.4.1).
- The static drop at the default activity rose at both tops, to 1.151% in total for release 1.4.1, from the timer's default estimate of the new term on the edge products' operands and gate, which does not switch in a run; at the workload's activity it moved by under 0.03 points (run R9, record D2).
- The run-control bench does not run a reset that reaches the logic at the first ``cfg_clk`` edge after the RUN's handshakes, where the command may act once or not at all (record B6).
- Every other limitation of releases 1.3 and 1.4 stands.

Rebuilding
~~~~~~~~~~

From a clone checked out at the release's commit, with ``build/`` empty or a link to an empty folder:

.. code-block:: sh

   make ci            # every level to GDS, the run-control bench, equivalence and bench
   make signoff       # the sign-off command at both grades' four configurations, then their project checks
   make lp-handoff g165-handoff

Release 1.4
-----------

Release 1.4 is commit 732f93a. It is the 165 MHz grade of release 1.3: ``clk_core`` at 6.060 ns and ``cfg_clk`` at 12.120 ns, with release 1.3's function, outline and pins, so that a chip changes its clocks and keeps its floorplan and the neighbours' pins (speed plan). Release 1.3 stays the 150 MHz grade. The port budgets are release 1.3's in ns. Its release run from empty builds, in clones beside the locked limits, passed ``make ci`` (29 min 28 s) and ``make signoff`` (2 h 39 min 15 s), ended in SIGNOFF PASS under ``--release`` at the four configurations of ``make signoff``, and rebuilt releases 1.1, 1.2 and 1.3 byte for byte from clones of their own commits (record REL5: release 1.4). At the workload at 6.060 ns the partition takes 27.70 mW and the top with its four partitions 130.46 mW, under the goals of 32.6 and 151.4 mW (record W8). Every target of release 1.3 is held (README, targets of release 1.4).

Release 1.4's RTL stands as plain files in ``grade165/rtl``, with a generated diff against release 1.3's sources (``grade165/rtl.diff``), and the main flow builds both levels from it in a tree of their own (``make g165-route``, in ``build/g165/tree``). Release 1.3's sources, flow and databases stay as they are.

Changes
~~~~~~~

- RTL (speed plan, measures S3 to S9): the lanes' sum and circle compare in one stage and the z line's compare as two signs, so the test pipeline takes five cycles in place of six; the partition's configuration registers ungated; three pass slots, a match queue of eight entries and one z register of the outer hit; a gate for each skid buffer entry; the hit receivers' own copy of the run state.
- Function: the changes that keep every register are proved equal to release 1.3's synthesized netlists (``make equiv-g165-kept``), the lanes' arithmetic by a SAT proof for all values (``make formal-g165-lane``), and the rest by a compare bench that holds every ROI record and AXI response to release 1.3's on the locked bench's twelve runs, with checks of the test pipeline's depth, the match queue and its pass slots, each engine's idle and the drained state (``make g165-compare``). A directed bench of one engine resets it at its minimum length at 81 offsets after an event (``make g165-engine-reset``).
- Layout (``grade165/flow.patch``, ``grade165/settings``): synthesis at high effort with area first; the partition's registers' tree five buffers below its root, and the banks' clocks 0.85 ns (partition) and 1.0 ns (top) ahead of their read registers; the hit and trigger receivers held at the registers' mean arrival; each scan chain ending at its end nearer its scan-out pin; margins on the top's outputs; the partition's timing models with early clock-to-output arcs that take the block's own clock derate (runs R7 and R8).
- Sign-off: two configurations, ``signoff/sector_engine_165.toml`` and ``signoff/roif_165.toml``, with the grade's locked limits, clocks and power goals; the top's holds the ports, pins, pin order, outline and the TopMetal layers to release 1.3's final top (``[frozen]``, 8 of 8 passed). Both run the compare bench as an extra bench, the top's with the pipeline depth check (record W8).
- ``make ci`` runs release 1.4's levels to GDS, their flow gate, early sign-off, every equivalence job, the grade's own proofs and the new configurations' lock, design and bench (``make g165-ci``). ``make signoff`` runs the sign-off command at release 1.3's and release 1.4's four configurations and every project check on their levels (``make lp-checks``, ``make g165-checks``); releases 1.1 and 1.2 are signed off by ``make signoff-older``.
- Hand-off: ``make g165-handoff`` writes release 1.4's views into ``build/g165/tree/build/handoff``. The mean clock insertion from the ``clk_core`` pin is 3.047 ns at the slow corner and 1.305 ns at the fast corner, and ``cfg_clk`` may arrive between 0.203 ns ahead of and 0.154 ns behind ``clk_core`` at the pins (integration notes, section Release 1.4).

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The flow's setup margin is +0.001 ns in the partition and flat, on the coefficient sums, which synthesis built to meet 6.060 ns exactly; the sign-off command reads +0.221 ns (partition) and +0.215 ns (top) (runs R8 and W8).
- Hold at the fast corner reads +0.036 ns at the top and +0.028 ns flat in the flow, on a hit data input through a 0.27 ns delay cell, against +0.035 ns in release 1.3; the sign-off command reads +0.068 ns and +0.085 ns (run R8, record W8).
- ``cfg_clk`` may lag ``clk_core`` by at most 0.154 ns at the pins, against 0.163 ns in release 1.3: a chip built around release 1.3's window must check its tree against the narrower one.
- Surviving mutants (record W8): 95 and 98 (one stage of the coefficient pipeline's valid flags unreset), 7 and 109 (a gate's enable or a bypass's take) are answered by reasoning, not by a test; 28 is killed at the partition's ports only. Mutants 2 and 99 are killed by the survivors' checks of the compare bench, which the sign-off command's draw does not run, and the kill of 2 rests on three cycles of one locked run. The drained state check and the engine reset bench read internal signals, and the reset bench sweeps one event shape with the output always ready.
- The compare bench holds release 1.4's records and responses to release 1.3's in content and order, not in cycle, since the test pipeline is a cycle shorter.
- The layout tool's timer reads the SRAM read outputs' slew slower than OpenSTA, so the flow reads setup at the banks' read registers 8 to 11 ps below the read-back; the read registers are off the worst paths (run R8, tools notes).
- The partition's early clock-to-output arcs are shortened on the block's latest clock arrival, so a model reads the early arrival at an output up to 0.025 ns before the netlist (run R8).
- The static drop in total at the default activity rose to 0.842% (VDD) from 0.598%, far under the 3%; the classes of record T1 were not timed again on run R8.
- Layout results move with small changes of settings: a build with the top's hold margin at 0.045 ns read +0.076 ns of hold and -0.013 ns of setup (run R8).
- The three run-control defects that release 1.4.1 mends (section Releases 1.3.1 and 1.4.1).
- Every limitation of release 1.3 above stands, ``limit_backpressure`` included; the skew's margin is 0.206 ns (0.494 ns against 0.7 ns, run R8).

Rebuilding
~~~~~~~~~~

From a clone checked out at the release's commit, with ``build/`` empty or a link to an empty folder:

.. code-block:: sh

   git checkout 732f93a
   make ci            # as for 1.3, then release 1.4's levels, their equivalence, proofs and bench
   make signoff       # the sign-off command at release 1.3's and 1.4's four configurations, then their project checks
   make g165-handoff  # release 1.4's views in build/g165/tree/build/handoff

Release 1.3
-----------

Release 1.3 is commit f62ec27. It is a new implementation of release 1.2's function, the per-frame ROI limit included, with less power at the bench's workload, in release 1.2's outline and pins, so that the chip's floorplan and the neighbours' pins do not change (power plan). Its release run from empty builds, in clones beside the locked limits, passed ``make ci`` and ``make signoff`` and ended in SIGNOFF PASS at the five configurations under the release bars, with the lock check applied (record REL4: release 1.3). At the workload the partition takes 26.77 mW and the top with its four partitions 124.26 mW, against 30.40 and 151.40 mW in release 1.2 (records W4, W5 and W6), 12% and 18% less, under the goals of 27.3 and 136.2 mW. Every target of release 1.2 is held (README, targets table), and no output of the block changes.

Release 1.3's sources are release 1.2's patched sources with three more patches in ``lp/``, and the main flow builds both levels from them in a tree of their own (``make lp-route``, in ``build/lp/tree``). The released sources, flow and databases stay as they are: in the release run ``make route`` and the ECO stage rebuilt releases 1.1 and 1.2 byte for byte.

Changed since 1.2
~~~~~~~~~~~~~~~~~

- Clock gating (``lp/gating.patch``): a register is clocked only when it loads a new value: the skid buffers' entries, the ``cfg_sync`` counters and ``ROI_DISCARDED``, the strip's configuration and edge copies, the partition's configuration registers, the hit banks' counts and the spare record. The patch is proved equivalent to release 1.2's synthesized netlists at both levels, registers paired, every new gate read as its enable (``make equiv-lp-gating``, in CI).
- Activity (``lp/activity.patch``): the inner banks are read only for the first pair of an event or a new inner hit; the outer broadcast, the ROI banks' output register, the pair coefficient pipe and the trigger-number hops of the strip load only while their data is read. A lockstep bench (``make lp-lockstep``) runs release 1.2's RTL beside release 1.3's on the locked bench's twelve runs and compares every output of the top and of each partition in every cycle: 0 mismatches (record B5).
- Layout (``lp/flow.patch``, ``lp/settings``): gate copies grouped by proximity, the outline held at release 1.2's, the partition's tree on 8- and 16-drive buffers, the configuration pins' buffers kept, tie cells one a pin, the trunk rerouted away from pins with temporary keep-outs, 4-drive buffers on the partition's scan outputs, and the final report timing each input of a gate by itself, as the sign-off timer does (run R6).
- Sign-off: two configurations, ``signoff/sector_engine_lp.toml`` and ``signoff/roif_lp.toml``, with the power goals; the top's holds the ports, pins, pin order, outline and the TopMetal layers to release 1.2's final top (``[frozen]``, 8 of 8 passed) and runs the lockstep bench as an extra bench (record W6).
- ``make ci`` runs release 1.3's levels to GDS, their flow gate, early sign-off, every equivalence job and the new configurations' lock, design and bench (``make lp-ci``); ``make signoff`` runs the five configurations and every project check on release 1.3's levels (``make lp-checks``).
- Hand-off: ``make lp-handoff`` writes release 1.3's views into ``build/lp/tree/build/handoff``. The mean clock insertion from the ``clk_core`` pin is 2.936 ns at the slow corner and 1.208 ns at the fast corner, and ``cfg_clk`` may arrive between 0.176 ns ahead of and 0.163 ns behind ``clk_core`` at the pins (integration notes, section Release 1.3).

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's flat setup slack is +0.017 ns at the slow corner, on a hit stream's valid input into its pin receiver's entries, within the input budget of 2.7 ns; the sign-off command reads +0.205 ns at the top (runs R6 and W6).
- ``cfg_clk`` may now lag ``clk_core`` by at most 0.163 ns at the pins, against 0.199 ns in release 1.2: a chip built around release 1.2's window must check its tree against the narrower one.
- The power figures are the sign-off command's count. The layout tool's power engine counts half of a register clock pin's energy and reads less (record A1), so the layout's own power reports are not the figure of record.
- The lockstep bench compares in ``clk_core`` cycles only and does not run scan mode. The sign-off command's mutant and coverage draws ran on the tree before the last change of gating.patch (the trigger-number hops) and were not repeated; the survivors are listed in record B5.
- The flat timing and clock insertion checks keep the layout tool's default of inputs switching together, so their hold figures and the ``cfg_clk`` window lean to the safe side by a few picoseconds (run R6).
- Layout results move a lot with small changes of settings; run R6 lists the builds that were judged and dropped.
- The three run-control defects that release 1.3.1 mends (section Releases 1.3.1 and 1.4.1).
- Every limitation of release 1.2 above stands, ``limit_backpressure`` included; the skew's margin is now 0.177 ns (0.523 ns against 0.7 ns, run R6).

Rebuilding
~~~~~~~~~~

From a clone checked out at the release's commit, with ``build/`` empty or a link to an empty folder:

.. code-block:: sh

   git checkout f62ec27
   make ci            # as for 1.2, then release 1.3's levels, their equivalence and bench
   make signoff       # the sign-off command at the five configurations, then every project check
   make lp-handoff    # release 1.3's views in build/lp/tree/build/handoff

Release 1.2
-----------

Release 1.2 is commit d19f545. Its release run from empty builds, in clones beside the locked limits, passed ``make ci`` and ``make signoff`` and ended in SIGNOFF PASS at the three configurations under the release bars, with the lock check applied (record REL3: release 1.2). It adds a per-frame ROI limit for the pixel data filter's ROI buffer: the register ``ROI_LIMIT``, trailer bit 27 and the counter ``ROI_DISCARDED`` (interface specification, section ROI limit; integration notes, section Release 1.2). It is a functional ECO on the routed top of release 1.1, as the block was past layout freeze. The partition, the outline, the pins and their order, the ports and the partition's views are release 1.1's, and ``make route`` still rebuilds release 1.1's databases byte for byte. The ECO stage (``eco/``) applies the RTL and bench patches to a copy of the frozen sources, derives the netlist patch from the synthesized patched RTL, places the new cells in free sites with every start cell held, clocks the new registers behind gate copies on existing leaves, stitches them into the top's chains and routes only the changed nets (ECO plan; record X1). The ECO's own sign-off configuration (``signoff/roif_eco.toml``) includes the top's locked limits, holds what the ECO does not change against release 1.1's final top (``[frozen]``), and bounds the cells moved and added (record W5).

Changed since 1.1
~~~~~~~~~~~~~~~~~

- ``ROI_LIMIT`` at 0x02C, trailer bit 27 and its count, ``ROI_DISCARDED`` at 0x05C, ``ID[15:8]`` at 2. With ``ROI_LIMIT`` at 0 the block behaves as release 1.1.
- The top is the ECO's (``build/eco/8_final.odb``), with 1,286 cells added, 445 removed, none moved or resized, 2,657 nets routed again and the trunk's wires unchanged (record X1). Its hand-off views come from it (``make handoff-eco``); the partition's are release 1.1's.
- The bench runs ``+test=first_access,limit`` in place of ``+test=first_access``, which adds the tests of the limit (record B4).
- ``make ci`` runs the ECO stage, its flow gate, its equivalence and its configuration's bench; ``make signoff`` runs all three configurations and every project check on the ECO's top (``make eco-checks``).

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A record to be discarded waits behind kept records of its frame that have not yet entered the collector, so with ``roi_ready`` low it can hold its bank and its engine until they leave. The request that a discarded record never holds an engine or a bank is met only once the frame's last kept record has entered the collector. The bench's ``limit_backpressure``, which checks the request in full, fails and is listed (record B4).
- The skew of ``clk_core`` across the hierarchy is 0.651 ns against 0.7 ns, a margin of 0.049 ns (0.059 ns in release 1.1). The new registers lie inside the window; the start's latest sinks moved 10 ps later, because the ECO's new wires add capacitance to 134 trunk nets (record X1).
- The ECO's new registers hang on 24 new gate copies held open, on leaves up to 500 um from their groups; their arrival is picked from the start's extraction and only the final extraction times it (record X1).
- Tests not run: L = 4,095 with more than 4,096 records, RUN changing L in both directions, a minimum-length ``rst_core_n`` in every cycle of a discard, random limits (review E9).
- The three run-control defects of section Releases 1.3.1 and 1.4.1: the ROI limit lost to a configuration reset after RUN, drained lowered by a STOP to a stopped block, and a waiting hit's copy decided from two configurations.
- Every limitation of release 1.1 below stands, the skew's margin and the ``cfg_clk`` window as measured on the ECO's top (record X1).

Rebuilding
~~~~~~~~~~

From a clone checked out at the release's commit, with ``build/`` empty or a link to an empty folder:

.. code-block:: sh

   git checkout d19f545
   make ci            # as for 1.1, then the ECO stage, its equivalence and its bench
   make signoff       # the sign-off command at the three configurations, then every project check
   make handoff-eco   # release 1.2's views in build/handoff_eco

Release 1.1
-----------

Release 1.1 is commit 51ab140. It holds the layout of run R5, which closes both levels with every corner on its own extraction: the slow corner with maximum RC and the fast corner with minimum RC, as the sign-off command takes them (plan, section Corners). Its release run from an empty build, in a clone beside the locked limits, passed ``make ci`` and ``make signoff`` and ended in SIGNOFF PASS at both levels under the release bars, with the lock check applied (record REL2: release 1.1). The RTL is that of release 1.0.

Changed since 1.0
~~~~~~~~~~~~~~~~~

- Corners. The repair after routing, the ECO stages, the final reports, the partition's timing models, flat timing, skew, clock insertion, clock slew, the hand-off views and their read-back read each corner's own parasitics, written by the final stage as ``8_final.slow/typ/fast.spef``, before the constraints. The estimates before routing scale the wire capacitance for the slow corner. Every session checks the scale that the file states against its corner (records R5 and C2).
- The difference to the sign-off timing is split into its parts on the worst paths of both levels: most of it is the Liberty revision, and the layout's extraction reads 3.6% to 4.6% more capacitance than the sign-off command's (record R5).
- The partitions' clock pads stand in a column and are sized against the extracted wires, so the partitions' clock pins sit inside the top's window (record R5). Skew across the hierarchy is 0.641 ns, from 0.649 ns.
- Hand-off constraints are one file a mode and corner (``LEVEL_MODE_CORNER.sdc``), each from a session of that corner alone, and the hand-off parasitics are the final stage's own files (record H2).
- The netlist for LVS is written from the final DEF over the same LEF files that the sign-off command's LVS reads, and is held to that DEF pin by pin (record L2). The sign-off LVS of run W4 compared the same 79,459 and 84,664 instances.
- The read-back holds the worst slack at registers and macros within 5 ps of the flow's (30 ps in 1.0), and output ports between -5 ps and the reference register's clock spread; it checks the partition's timing models against its netlist port by port within 50 ps, and fails on a model characterized on the nominal extraction (records H2 and H3).
- Releases are named by commit; the README's picture shows the partitions, banks, strip, trunk and south pins apart, with a key.

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The skew of ``clk_core`` across the hierarchy is 0.641 ns against 0.7 ns (run R5), a margin of 0.059 ns.
- ``cfg_clk`` may arrive between 0.184 ns ahead of and 0.114 ns behind ``clk_core`` at the pins (release run REL2), which the chip's tree must hold.
- Where the router tapers a trunk net inside the rule's own metal, the trunk stage puts the rule on that path and changes no metal, and the report reads the path at the rule's width.
- The flow reads the kit's Liberty (revision 0.1.4) and the sign-off command the platform's copy (revision 0.1.3), which is less pessimistic, so the flow's setup lies below the sign-off figure (+0.135 / +0.107 ns against +0.330 / +0.230 ns). On the worst paths the flow's extraction reads 3.6% to 4.6% more capacitance than the sign-off command's: more pessimistic for setup, and less for hold by 4 ps in the partition and 13 ps at the top, which the flow's hold margin of 0.02 ns covers (record R5).
- The two timers count an output budget from its reference register differently, so at output ports the read-back (OpenSTA, as the sign-off timing) reads 0.063 to 0.197 ns more slack than the flow. The read-back bounds that difference by the reference register's clock spread and does not predict it port by port (record H3). At the top the bound is the larger spread of its two reference registers, up to 0.644 ns.
- Between registers, the read-back and the flow differ by 22 ps at one endpoint (``u_pair_coeff.square_r2[19]``, slow setup), whose cause was not found; the worst slack agrees within 2 ps (records H2 and H3).
- The partition's timing models read up to 47 ps more hold than its netlist at ``scan_out[2]`` (slow corner), against the boundary check's 50 ps; the cause was not found. The boundary check reads ``clk_core`` in the functional mode alone, and the top's own timing models are not compared with its netlist (records H2 and H3).
- The pads' second sizing round on the extracted wires runs once and does not iterate, so the partitions' clock pins keep up to 0.04 ns of spread against the 0.015 ns asked (record R5).
- The direct equivalence of the partition's final netlist with the RTL stayed inconclusive after 1,800 s. Equivalence is proved through the synthesized netlist (run R3).
- Seven mutants survive, four at the top (record M1) and three in the partition (record M2). Each changes no output that the specification fixes.
- At the ports, a RUN answered OKAY during the start of a core reset can't be told from one that did not act. The run-state probe checks it inside the design (run B3).
- The sign-off command starts the minimum-length reset run from one fixed random seed. The project's reset runs pass at seeds 1 to 5 (run B3).
- The lane utilization is 85.7% at the worst of seeds 2 to 6, against the goal of 85% (run B3).
- The project's drop check takes each supply pin as an ideal source along its strap, so a strap missing under a pin shape goes unseen (record C1, estimated under 0.01%).
- Two of the run-control defects of section Releases 1.3.1 and 1.4.1: drained lowered by a STOP to a stopped block, and a waiting hit's copy decided from two configurations.

Rebuilding
~~~~~~~~~~

From a clone checked out at the release's commit, with ``build/`` empty or a link to an empty folder:

.. code-block:: sh

   git checkout 51ab140
   make ci        # lock, bench, both levels to GDS, equivalence, reset and scan simulations
   make signoff   # the sign-off command at both levels, then every project check
   make handoff   # the hand-off views in build/handoff


Release 1.0
-----------

Release 1.0 delivers Pisanite-ROIF as the top level ``roif``, 4,169.76 x 1,655.64 um in IHP SG13G2, with four hardened ``sector_engine`` partitions, closed at 150 MHz under the long-life set-up. Release 1.0 is commit 3a8eb0e. Its release run from an empty build passed ``make ci`` and ``make signoff`` and ended in SIGNOFF PASS at both levels under the release bars (record REL1: release 1.0). The layout is run R4.

Delivered
~~~~~~~~~

- The RTL, the reference model and the self-checking testbench, with the interface specification, the plan and the design review (``rtl/``, ``model/``, ``tb/``, ``doc/``).
- Constraints of both levels in the modes ``func`` and ``shift``, and the long-life set-up that derives the derates, limits and trunk rule from the kit (``constraints/``, ``flow/longlife.tcl``, ``doc/handoff/longlife.rst``).
- The layout flow of both levels from synthesis to GDS, and the hand-off views that ``make handoff`` builds from the final databases: GDS (the top's with the partitions merged in), LEF, Liberty at three corners, netlists for timing and for LVS, SPEF at three corners and stand-alone SDC of each mode. The integration notes list them (section Hand-off views) and give the clock, reset, supply, scan, port-budget and routing requirements of the block.
- The pin order of each level and the trunk report excerpts, generated from the final layout (``doc/handoff/``).

Known limitations and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The skew of ``clk_core`` across the hierarchy is 0.649 ns against 0.7 ns (run R4). The trunk repair of R4 moved the partition's arrivals and took 0.094 ns of the margin.
- ``cfg_clk`` may arrive between 0.169 ns ahead of and 0.162 ns behind ``clk_core`` at the pins (release run REL1), which the chip's tree must hold.
- Where the router tapers a trunk net inside the rule's own metal, the trunk stage puts the rule on that path and changes no metal. The report then reads the path at the rule's width (one piece in the partition, three at the top in run R4).
- Read back from the hand-off views with each corner's own parasitics, the slow setup is +0.062 ns (partition) and +0.221 ns (top), where the sign-off command reports +0.249 and +0.365 ns (runs H1 and W2). The cause was not looked into. The read-back's hold at the ports is 13 to 25 ps above the flow's, within its tolerance of 30 ps.
- The partition's timing models are characterized on the nominal extraction at every corner. The hand-off netlist for LVS was checked for its cells and supplies, and was not run through LVS.
- The direct equivalence of the partition's final netlist with the RTL stayed inconclusive after 1,800 s. Equivalence is proved through the synthesized netlist (run R3).
- Seven mutants survive, four at the top (record M1) and three in the partition (record M2). Each changes no output that the specification fixes.
- At the ports, a RUN answered OKAY during the start of a core reset can't be told from one that did not act. The run-state probe checks it inside the design (run B3).
- The sign-off command starts the minimum-length reset run from one fixed random seed. The project's reset runs pass at seeds 1 to 5 (run B3).
- The lane utilization is 85.7% at the worst of seeds 2 to 6, against the goal of 85% (run B3).
- The project's drop check takes each supply pin as an ideal source along its strap, so a strap missing under a pin shape goes unseen (record C1, estimated under 0.01%).
- Two of the run-control defects of section Releases 1.3.1 and 1.4.1: drained lowered by a STOP to a stopped block, and a waiting hit's copy decided from two configurations.

Rebuilding
~~~~~~~~~~

The build needs the IHP SG13G2 kit in ``$PDK_ROOT``, the stock OpenROAD flow's platform files in ``$FLOW_HOME``, the tools named in the Tools notes in ``tools/`` and the sign-off command ``signoff``. From a clone checked out at the release's commit, with ``build/`` empty or a link to an empty folder:

.. code-block:: sh

   git checkout 3a8eb0e
   make ci        # lock, bench, both levels to GDS, equivalence, reset and scan simulations
   make signoff   # the sign-off command at both levels, then every project check
   make handoff   # the hand-off views in build/handoff

Releases
========

Pisanite-ROIF is released as the top level ``roif`` with its four hardened ``sector_engine`` partitions. A release is named by its number and the commit that it was built and judged from. The repository carries no tags, so a release is checked out by its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Record
   * - 1.0
     - ``3a8eb0e``
     - REL1: release 1.0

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

Rebuilding
~~~~~~~~~~

The build needs the IHP SG13G2 kit in ``$PDK_ROOT``, the stock OpenROAD flow's platform files in ``$FLOW_HOME``, the tools named in the Tools notes in ``tools/`` and the sign-off command ``signoff``. From a clone checked out at the release's commit, with ``build/`` empty or a link to an empty folder:

.. code-block:: sh

   git checkout 3a8eb0e
   make ci        # lock, bench, both levels to GDS, equivalence, reset and scan simulations
   make signoff   # the sign-off command at both levels, then every project check
   make handoff   # the hand-off views in build/handoff

W8: whole sign-off runs of release 1.4 on run R8, with --record
=================================================================

The sign-off command ran whole at both configurations of the grade on run R8's levels, the partition first, each with ``--record``, so that the configurations' rows stand in ``runs/signoff.csv`` for the release runs' record checks. The partition's run was made on the tree of commit 3627359, whose partition run R8 leaves as it was, and the top's run at commit 720bcb5:

.. code-block:: text

   signoff run signoff/sector_engine_165.toml --record --out build/signoff/sector_engine_165
   SIGNOFF PASS sector_engine_165: 30 passed; not applicable: frozen, levels, faults, record
   signoff run signoff/roif_165.toml --record --out build/signoff/roif_165
   SIGNOFF PASS roif_165: 32 passed; not applicable: faults, record

The partition's run took about 12 minutes and the top's about 40, on 15 cores shared with the project checks of run R8.

.. list-table::
   :header-rows: 1

   * - Figure
     - sector_engine_165
     - roif_165
     - W7 (run R7)
   * - period
     - 6.060 ns (goal at most 6.061)
     - 6.060 ns
     - 6.060 ns
   * - setup / hold slack
     - +0.221 / +0.068 ns
     - +0.215 / +0.085 ns
     - +0.221 / +0.068 ns, +0.077 / +0.074 ns
   * - power at the workload
     - 27.70 mW (goal 32.6)
     - 130.46 mW with the partitions (goal 151.4)
     - 27.70 mW, 130.47 mW
   * - clock / registers / logic / macros, mW
     - 6.99 / 7.72 / 8.16 / 4.83
     - 14.87 / 4.03 / 0.48 / 111.08 (the macros are the four partitions and the ROI banks)
     - as R8
   * - clock skew, latency, slew (command's figures)
     - 0.186 ns, 1.751 ns, 130 ps
     - 0.234 ns, 3.003 ns, 102 ps
     - 0.186 ns, 1.751 ns, 130 ps; 0.331 ns, 3.000 ns, 134 ps
   * - cells after synthesis
     - 28,497
     - 20,306 (133,032 with the partitions)
     - as R8
   * - cell area (command's figure)
     - 494,888 um2
     - 673,340 um2
     - 494,888 um2, 672,241 um2

The top's ``[frozen]`` table held its ports, pins, pin order, outline and TopVia1 to TopMetal2 to release 1.3's final top, its levels check read the partition's run, and DRC and LVS passed at both levels. The top's setup slack at sign-off rose from +0.077 to +0.215 ns with the banks' earlier clocks of run R8.

Mutants
-------

The draws of these runs on the final tree left the survivors below. The survivors' checks of ``make g165-compare`` and the engine bench of ``make g165-engine-reset`` stand outside the configurations' extra benches, so the command's draw does not see them; the kills below were made by applying each mutant by hand to a copy of ``grade165/rtl``.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Answer
   * - partition
     - 95 and 98: ``u_pair_coeff.valid`` never reset (``pair_coeff.sv`` line 79), each on one stage of the pipeline's valid flags
     - not killed, by reasoning and simulation, not by proof. While an engine is in reset the stage before the mutated one is held at 0 and the pipeline's clock gate is open, so the stale flag clears at the reset's first edge, and each of the four one-stage variants passed the engine bench at resets of 4, 3, 2 and 1 edges. The same flag unreset on all four stages is killed: a pair loaded as the reset starts survives a reset of 3 edges, which a 4-cycle pulse may give (interface specification, section Clocks and resets), and the engine bench finds the engine hung after it
   * - partition
     - 99: ``arb_empty`` stuck at 1 in the logic of ``u_ctrl.idle`` (``engine_ctrl.sv`` line 140)
     - killed by the engine idle check of ``tests/grade_survivors.sv`` in every locked run (record W7)
   * - top
     - 2: ``idle_delayed[0]`` stuck at 1 in ``west_idle`` (``roif.sv`` line 1033)
     - killed by the drained state check of ``tests/grade_survivors.sv``, which holds the drained register to the strips', the east end's and the engines' idle in every cycle: in the locked bench's ``overflow`` run drained rose with strip 0 and engine 0 still busy, at edges 3,888 to 3,890, while the bench itself passed. The kill rests on that one run's three cycles
   * - top
     - 7: ``u_feed0.pick_marker`` inverted in the feed's data gate enable (``engine_feed.sv`` line 114)
     - no output changes, by reasoning (record W7, where it was number 6)
   * - top
     - 28: ``u_engine2.pipe_busy`` stuck at 0 in ``load_busy`` (``sector_engine.sv`` line 236)
     - killed at the partition's ports by the engine idle check, which the top's draw cannot see, since it flattens the block (record W7)
   * - top
     - 109: ``u_trig.in_valid`` stuck at 1 in the trigger FIFO's bypass (``trig_fifo.sv`` line 50)
     - no output changes, by reasoning (record W7)

Not run
-------

The release bars (``--release``) and ``make signoff`` from an empty build belong to the release run.

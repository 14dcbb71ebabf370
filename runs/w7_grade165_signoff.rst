W7: whole sign-off runs of release 1.4 on run R7
================================================

The sign-off command ran whole at both configurations of the grade on run R7's levels (commit b619a97), the partition first, without ``--record``, so that the figures of the grade could be read before the release runs:

.. code-block:: text

   signoff run signoff/sector_engine_165.toml --out build/signoff/sector_engine_165
   SIGNOFF FAIL sector_engine_165 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
   signoff run signoff/roif_165.toml --out build/signoff/roif_165
   SIGNOFF FAIL roif_165 (not signed off): 31 passed; failed: levels, record; not applicable: faults

Every check of both configurations passed but ``record``, which asks for the configuration's row in ``runs/signoff.csv``, and at the top ``levels``, which reads the partition's run and so fails with it. The rows are written by the release runs with ``--record``. The partition's run started before the compare bench was added to its configuration and ran the locked bench alone; the top's run ran the compare bench as its extra bench (bench 16 of 16).

.. list-table::
   :header-rows: 1

   * - Figure
     - sector_engine_165
     - roif_165
     - Release 1.3 (W6, 6.666 ns)
   * - period
     - 6.060 ns (goal at most 6.061)
     - 6.060 ns
     - 6.666 ns
   * - setup / hold slack
     - +0.221 / +0.068 ns
     - +0.077 / +0.074 ns
     - +0.337 / +0.075 ns, +0.205 / +0.069 ns
   * - power at the workload
     - 27.70 mW (goal 32.6)
     - 130.47 mW with the partitions (goal 151.4)
     - 26.77 mW, 124.26 mW
   * - clock / registers / logic / macros, mW
     - 6.99 / 7.72 / 8.16 / 4.83
     - 14.87 / 4.03 / 0.48 / 111.08 (the macros are the four partitions and the ROI banks)
     -
   * - clock skew, latency, slew (command's figures)
     - 0.186 ns, 1.751 ns, 130 ps
     - 0.331 ns, 3.000 ns, 134 ps
     -
   * - cells after synthesis
     - 28,497
     - 20,306 (133,032 with the partitions)
     - 29,132, 24,245
   * - cell area (command's figure)
     - 494,888 um2
     - 672,241 um2
     -

The top's ``[frozen]`` table held its ports, pins, pin order, outline and TopVia1 to TopMetal2 to release 1.3's final top (8 of 8), DRC and LVS passed at both levels, and the goals on the period and the power passed at both.

Mutants
-------

Survivors of the draws of these runs, which the release runs draw again on the final tree:

.. list-table::
   :header-rows: 1

   * - Level
     - Survivor
     - Answer
   * - partition
     - 95 and 98: ``u_pair_coeff.valid`` never reset (``pair_coeff.sv`` line 79)
     - open. With no reset on any stage the twelve runs pass by hand; a reset of four edges or more clears the four stages, and whether a reset of three edges can leave a pair to act was not shown
   * - partition
     - 99: ``arb_empty`` stuck at 1 in the logic of ``u_ctrl.idle`` (``engine_ctrl.sv`` line 140)
     - killed by ``tests/grade_survivors.sv`` in every locked run (``stat_idle is 1 with 3 kept events taken and 2 end records given``), in ``make g165-compare``; not yet in the configuration's extra bench
   * - top
     - 2: ``idle_delayed[0]`` stuck at 1 in ``west_idle`` (``roif.sv`` line 1033)
     - open. STATUS.drained stops looking at strip 0; the locked runs never read drained in the short window where only strip 0 still holds work
   * - top
     - 6: ``u_feed0.pick_marker`` inverted in the feed's data gate enable (``engine_feed.sv`` line 114)
     - no output changes: on a marker beat the data register keeps the previous hit, whose data no unit reads with a marker; the register is then clocked while the stream is idle instead, a power effect alone
   * - top
     - 28: ``u_engine2.pipe_busy`` stuck at 0 in ``load_busy`` (``sector_engine.sv`` line 236)
     - killed by hand by the same check at the partition's ports (7 of 12 runs), which the top's draw cannot see, since it flattens the block; at the top's ports the early ``stat_idle`` comes only while the feed already holds its idle low
   * - top
     - 109: ``u_trig.in_valid`` stuck at 1 in the trigger FIFO's bypass (``trig_fifo.sv`` line 50)
     - no output changes: the bypass's take then fires while the receiver is empty and gives nothing; the head register loads a stale number when the head is free, a power effect alone

A later run of the partition's configuration with the compare bench as its extra bench (``--only lock,design,bench,mutants``, commit f3878e7) first stopped at the mutants, whose build flattens the partition so that ``tests/pipeline_depth.sv`` found no ``u_bcast`` to bind to; with the depth check left to ``roif_165``'s extra bench it passed the bench (15 of 15) and the mutants, with the same three survivors.

Not run
-------

The runs with ``--record``, the release bars (``--release``) and ``make signoff`` from an empty build.

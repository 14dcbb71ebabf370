W9: whole sign-off runs of releases 1.3.1 and 1.4.1, with --record
===================================================================

The sign-off command ran whole at the four configurations of both grades on run R9's levels at commit 3ca7423, each partition before its top, each with ``--record``, so that the rows in ``runs/signoff.csv`` are those of the mended releases. The two grades ran side by side on 15 cores shared with their project checks and other runs:

.. code-block:: text

   signoff run signoff/sector_engine_lp.toml --record    31 min   SIGNOFF PASS sector_engine_lp: 30 passed; not applicable: frozen, levels, faults, record
   signoff run signoff/roif_lp.toml --record             64 min   SIGNOFF PASS roif_lp: 32 passed; not applicable: faults, record
   signoff run signoff/sector_engine_165.toml --record   60 min   SIGNOFF PASS sector_engine_165: 30 passed; not applicable: frozen, levels, faults, record
   signoff run signoff/roif_165.toml --record            67 min   SIGNOFF PASS roif_165: 32 passed; not applicable: faults, record

The first run of ``sector_engine_lp`` at this commit failed its routing check, since the rule check of one tile had not finished after 30 minutes on a machine loaded about three times over (``error rules: openroad had not finished after 30 minutes``). The partition's layout is release 1.3's byte for byte and had passed that check in records W6 and in the first pass below, and the run made again with less load passed. The partitions' rows are unchanged. Both top configurations ran the run-control bench as an extra bench (record B6).

.. list-table::
   :header-rows: 1

   * - Figure
     - roif_lp (1.3.1)
     - roif_lp (1.3, W6)
     - roif_165 (1.4.1)
     - roif_165 (1.4, W8)
   * - setup / hold slack
     - +0.263 / +0.095 ns
     - +0.205 / +0.069 ns
     - +0.234 / +0.093 ns
     - +0.215 / +0.085 ns
   * - power at the workload, with the partitions
     - 124.20 mW (goal 136.2)
     - 124.26 mW
     - 130.00 mW (goal 151.4)
     - 130.46 mW
   * - cells after synthesis, top / all levels
     - 24,600 / 139,314
     - 24,245
     - 20,549 / 133,272
     - 20,306 / 133,032
   * - cell area (command's figure)
     - 695,427 um2
     - 688,806 um2
     - 678,139 um2
     - 673,340 um2
   * - clock skew, latency, slew (command's figures)
     - 0.301 ns, 2.740 ns, 97 ps
     -
     - 0.246 ns, 3.263 ns, 101 ps
     - 0.234 ns, 3.003 ns, 102 ps
   * - lane utilization at the workload
     - 86.3%
     - 86.3%
     - 86.3%
     - 86.3%

The partitions read +0.337 / +0.075 ns and 26.77 mW (release 1.3.1) and +0.221 / +0.068 ns and 27.70 mW (release 1.4.1), as in records W6 and W8. Each top's ``[frozen]`` table passed 8 of 8: release 1.3.1's against release 1.2's final top, release 1.4.1's against release 1.3.1's. DRC and LVS passed at every level, and DRC took most of each top's run.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all / control
     - Survivors
     - Lines / branches, design's own bench
   * - ``sector_engine_lp``
     - 100.0% / 85.0%
     - 95 (``pair_coeff.sv:79``), 98 (``pair_coeff.sv:79``)
     - 100.0% / 98.3%
   * - ``roif_lp``
     - 90.0% / 95.0%
     - 6 (``engine_feed.sv:114``), 10 (``sector_engine.sv:245``), 108 (``trig_fifo.sv:50``)
     - 100.0% / 99.4%
   * - ``sector_engine_165``
     - 100.0% / 85.0%
     - 95 (``pair_coeff.sv:79``), 98 (``pair_coeff.sv:79``), 99 (``engine_ctrl.sv:140``)
     - 100.0% / 98.3%
   * - ``roif_165``
     - 90.0% / 95.0%
     - 2 (``roif.sv:1053``), 6 (``engine_feed.sv:114``), 28 (``sector_engine.sv:236``), 109 (``trig_fifo.sv:50``)
     - 100.0% / 99.4%

Every survivor is one of the draws of records B5 and W8, on a line that the mends do not touch, and each keeps its answer there. Two draws of each top fell on mended terms, ``u_sync.stopping`` stuck at 1 (``cfg_sync.sv:199``) and bit 10 of the collector's limit inverted (``collector.sv:39``), and both were caught. The draws come from each expression's text, so the mends moved the numbers of some draws and not their places.

First pass
----------

The same four runs at commit c013489, before the limit's copies got gates of their own (run R9), also ended in SIGNOFF PASS: ``roif_lp`` at +0.329 / +0.060 ns and 123.94 mW, ``roif_165`` at +0.220 / +0.084 ns and 130.62 mW, with the same survivors. Those rows were committed at f440df0 and are replaced by the rows above.

W6: whole sign-off runs of release 1.3
======================================

The sign-off command ran whole on release 1.3's partition (``signoff run signoff/sector_engine_lp.toml --record``) on run R6's final partition at commit abee3e2, in 14 minutes 12 seconds on 15 cores while other runs shared the machine, and ended in SIGNOFF PASS; the run was repeated with ``--record`` after the partition's report had been cleared by an overlapping start, so that the top's run could read it, and wrote the configuration's figures to ``runs/signoff.csv``. An earlier whole run on the build before F7 (commit 0b7bf33) had also passed with 26.77 mW.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 54 s
   PASS  slack        36 of 36 items passed, 54 s
   PASS  rtl          7 of 7 items passed, 536 s
           note: not a full proof: 455 of 10163 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sector_engine_lp: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - sector_engine, release 1.1 and 1.2 (W4)
     - sector_engine_lp, release 1.3 (W6)
   * - power at the workload (mW)
     - 30.40
     - 26.77 (goal at most 27.3)
   * - clock / sequential / combinational / SRAM power (mW)
     - 8.16 / 10.17 / 6.87 / 5.20
     - 7.16 / 8.30 / 6.92 / 4.39
   * - setup / hold slack, worst corner and mode (ns)
     - +0.330 / +0.070
     - +0.337 / +0.075
   * - cell area (um2)
     - 511,254
     - 510,672
   * - cells after synthesis
     - 29,285
     - 29,132
   * - clock latency / skew / clock-pin slew
     - 1.360 ns / 0.218 ns / 128 ps
     - 1.291 ns / 0.209 ns / 135 ps
   * - lane utilization at the workload
     - 86.3%
     - 86.3% (17.259 tests a cycle at 5 lanes)

Earlier whole runs of the partition on builds before R6 failed the electrical check (a compare gate on a configuration pin without its buffer, then 1.17 ns of slew at seven reset pins behind a tie's chain) and the rtl check (arrays written on two gated clocks, read as memories); record R6 gives the fixes.

Release 1.3's top (``signoff run signoff/roif_lp.toml``) ran whole on the build before F7 (``--out build/signoff/lp_roif_whole``, commit 0b7bf33): every check that finished passed, among them frozen (8 of 8: ports, pins, pin order, outline and the top layers against release 1.2's final top), equiv, rtl, lvs, gatesim, power, clocks and mutants, but electrical failed on three of the top's scan-out buffers at up to 1.047 ns of slew, which F7 mends. On the final build the top's electrical and slack checks pass (``--only electrical,slack``). Its whole run with ``--record`` on the final build (commit abee3e2) then passed every check and wrote the configuration's figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS roif_lp: 32 passed; not applicable: faults, record

The command's power figure for the top with its four partitions is 124.26 mW against the goal of 136.2 mW (151.40 mW for release 1.2, W5), the top's own cells taking 17.19 mW; setup and hold slack are +0.205 and +0.069 ns, and the cell area is 688,806 um2.


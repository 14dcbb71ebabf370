W2: whole sign-off runs of run R4
=================================

The sign-off command ran whole at both levels on run R4's layout (commit eb04b10), the partition first: ``signoff run signoff/sector_engine.toml --record`` in 13 minutes 24 seconds, then ``signoff run signoff/roif.toml --record`` in 33 minutes 41 seconds. The locked limits now hold the outline as a goal on ``die_area_um2``, at most 1,327,000 um2 for the partition and 6,905,000 um2 for the top, and the runs wrote their figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS sector_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS roif: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - sector_engine
     - roif
   * - die area against the goal (um2)
     - 1,326,599 (at most 1,327,000)
     - 6,903,621 (at most 6,905,000)
   * - setup / hold slack, worst corner (ns)
     - +0.249 / +0.067
     - +0.365 / +0.067
   * - register clock-pin slew, typical (ps)
     - 125.0
     - 120.3
   * - clock skew over the level's own registers (ns)
     - 0.156
     - 0.249
   * - static IR drop, workload power
     - 0.042%
     - 0.115%
   * - power, workload (mW)
     - 30.27
     - 149.97, the partitions' included
   * - mutants caught, all / control
     - 100% / 85%
     - 90% / 95%
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
   * - DRC violations
     - 0
     - 0

The top's DRC took 2,017 s. The bench of these runs is the one of commit eb04b10, before the directed reset runs of record B3 joined it. The top's four mutant survivors are four of the five of record M1; the fifth, the RUN edge detect in ``cfg_sync``, is now caught, since the RUN response depends on the cycle in which the RUN acts. The partition's three survivors are those of record M2. The top's slack is timed through the partition's views; the project's flat timing covers the paths inside the partitions (run R4).

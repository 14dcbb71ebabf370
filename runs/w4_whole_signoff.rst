W4: whole sign-off runs of run R5
=================================

The sign-off command ran whole at both levels on run R5's layout, rebuilt from an empty build (record H3), from commit 8f0ba7b, the partition first: ``signoff run signoff/sector_engine.toml --record`` in 13 minutes 14 seconds, then ``signoff run signoff/roif.toml --record`` in 35 minutes 25 seconds, one after the other on 15 cores. The lock check ran in the project's checkout and passed at both levels. The runs wrote their figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS sector_engine: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS roif: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - sector_engine
     - roif
   * - die area against the goal (um2)
     - 1,326,599 (at most 1,327,000)
     - 6,903,621 (at most 6,905,000)
   * - setup / hold slack, worst corner and mode (ns)
     - +0.330 / +0.070
     - +0.230 / +0.084
   * - register clock-pin slew, typical (ps)
     - 128.5
     - 122.0
   * - port register skew, ``clk_core`` at the slow corner (ns)
     - 0.108
     - 0.167 (``cfg_clk`` 0.031)
   * - static IR drop, workload power, VDD / VSS
     - 0.044% / 0.035%
     - 0.121% / 0.085%
   * - power, workload (mW)
     - 30.40
     - 150.63, the partitions' included
   * - mutants caught, all / control
     - 100% / 85%
     - 90% / 95%
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
   * - LVS
     - 79,459 instances, 35,122 nets, 144 ports compared
     - 84,664 instances, 32,757 nets, 363 ports compared
   * - DRC (862 rules)
     - passed, 791 s into the run
     - passed, 2,120 s into the run
   * - lane utilization goal
     -
     - 86.295% (at least 85%)

Against run W2 on run R4, the sign-off setup slack moved from +0.249 to +0.330 ns in the partition and from +0.365 to +0.230 ns at the top, and hold from +0.067 to +0.070 and +0.084 ns. The flow now closes each corner on its own extraction and on the kit's Liberty, which is more pessimistic than the platform's copy that the sign-off command reads (record R5, section on the difference to the sign-off timing). The LVS counts equal the cells of the hand-off netlists for LVS of the same build (record H3), as record L2 requires.

The sign-off command's notes are unchanged from run W2: the extraction rules are nominal only, with the slow and fast corners at 1.12 and 0.88 times the capacitance; its RTL equivalence rests on 20,000 random cycles for 455 of 10,112 compare points in the partition; DRC left out density; the SRAMs are black boxes in LVS and DRC. The surviving mutants are those of records M1 and M2.

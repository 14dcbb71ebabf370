REL3: release 1.2
=================

Release 1.2 is commit d19f545. Its release run was made from fresh clones of that commit, each beside the locked limits, with ``build/`` a link to an empty folder and an empty ``HOME``, on 15 cores: ``make ci`` in one clone while ``make signoff`` ran in the other, and then ``signoff run signoff/NAME.toml --release`` at the three configurations, one after the other, in the second clone.

.. code-block:: text

   make ci                                          passed, 12 min 23 s
   make signoff                                     make signoff PASS, 2 h 5 min 42 s
     SIGNOFF PASS sector_engine: 31 passed; not applicable: frozen, levels, faults
     SIGNOFF PASS roif: 32 passed; not applicable: frozen, faults
     SIGNOFF PASS roif_eco: 33 passed; not applicable: faults
     readback PASS
     eco checks PASS
   signoff run signoff/sector_engine.toml --release   8 min 58 s
     SIGNOFF PASS sector_engine: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/roif.toml --release            9 min 56 s
     SIGNOFF PASS roif: 32 passed; not applicable: frozen, faults
   signoff run signoff/roif_eco.toml --release        11 min 20 s
     SIGNOFF PASS roif_eco: 33 passed; not applicable: faults

``make signoff`` rebuilt both levels and the ECO from the empty build, ran the sign-off command at the three configurations, each with the lock check, and then every project check on the released levels and on the ECO's top (``make eco-checks``: flow gate, routed floorplan, trunk, clock slew, drop at the default and the workload's activity, TopMetal2 spacing, skew, flat timing, clock insertion, equivalence, reset simulation, scan shift, run-state probe, hand-off views of release 1.2 and their read-back). The record check of each configuration compared its figures with ``runs/signoff.csv`` and passed.

Both clones rebuilt the layouts byte for byte. The DEF and GDS of release 1.1's two levels have the sha256 hashes of record REL2 (e975ceef7742 top DEF, b402cbeebfa8 top GDS, 1eae56171660 partition DEF, b8472c2c52fe partition GDS), so ``make route`` still rebuilds release 1.1's databases, and the ECO's top has those of run X1 (2a1939ff9966 DEF, 91ca89af7d40 GDS). The figures of the ECO's checks in the clone equal run X1's: skew 0.651 ns, drop 0.516% and 0.460% in total at the default activity and 0.418% and 0.321% at the workload's, ``cfg_clk`` from 0.181 ns ahead to 0.199 ns behind ``clk_core`` at the fast corner.

``make ci`` took 12 minutes 23 seconds with the ECO stage, its flow gate, its equivalence (EQUIVALENT) and the ECO configuration's ``lock,design,bench`` (bench 16 of 16 items passed), against 7 minutes 58 seconds for release 1.1.

REL4: release 1.3
=================

Release 1.3 is commit f62ec27. Its release run was made from fresh clones of that commit, each beside the locked limits, with ``build/`` a link to an empty folder and an empty ``HOME``, on 15 cores: ``make signoff`` in one clone, while the other ran ``make ci``, then the databases that the sign-off command reads (``make route views handoff eco handoff-eco lp-route lp-handoff lp-reference``, 52 s, as ``make ci`` had built the layouts) and ``signoff run signoff/NAME.toml --release`` at the five configurations, one after the other.

.. code-block:: text

   make ci                                            passed, 15 min 57 s
   make signoff                                       make signoff PASS, 2 h 44 min 17 s
     SIGNOFF PASS sector_engine: 31 passed; not applicable: frozen, levels, faults
     SIGNOFF PASS roif: 32 passed; not applicable: frozen, faults
     SIGNOFF PASS roif_eco: 33 passed; not applicable: faults
     SIGNOFF PASS sector_engine_lp: 31 passed; not applicable: frozen, levels, faults
     SIGNOFF PASS roif_lp: 33 passed; not applicable: faults
     readback PASS
     eco checks PASS
     lp checks PASS
   signoff run signoff/sector_engine.toml --release      8 min 59 s
     SIGNOFF PASS sector_engine: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/roif.toml --release               7 min 4 s
     SIGNOFF PASS roif: 32 passed; not applicable: frozen, faults
   signoff run signoff/roif_eco.toml --release           8 min 39 s
     SIGNOFF PASS roif_eco: 33 passed; not applicable: faults
   signoff run signoff/sector_engine_lp.toml --release   7 min 33 s
     SIGNOFF PASS sector_engine_lp: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/roif_lp.toml --release            11 min 43 s
     SIGNOFF PASS roif_lp: 33 passed; not applicable: faults

``make signoff`` rebuilt both levels, the ECO and release 1.3's two levels from the empty build, ran the sign-off command at the five configurations, each with the lock check, and then every project check on the released levels, on the ECO's top (``make eco-checks``) and on release 1.3's levels (``make lp-checks``: flow gate, routed floorplan, trunk, clock slew, drop at the default and the workload's activity, TopMetal2 spacing, skew, flat timing, clock insertion, final-netlist equivalence, reset simulation, scan shift, run-state probe, read-back of release 1.3's hand-off views, the gate equivalence against release 1.2 and the lockstep bench). The record check of each configuration compared its figures with ``runs/signoff.csv`` and passed.

Both clones rebuilt the layouts byte for byte. The DEF and GDS of release 1.1's two levels have the sha256 hashes of record REL2 (e975ceef7742 top DEF, b402cbeebfa8 top GDS, 1eae56171660 partition DEF, b8472c2c52fe partition GDS), and the ECO's top those of run X1 (2a1939ff9966 DEF, 91ca89af7d40 GDS), so releases 1.1 and 1.2 still rebuild as released. Release 1.3's levels have those of run R6's final build: top 9becd8179edf DEF and beca260597d6 GDS, partition eca65b68eae7 DEF and 04bac82ee310 GDS.

The first release run
---------------------

A first release run from fresh clones of commit 5f424ab passed ``make ci`` (14 min 58 s) and gave SIGNOFF PASS at ``sector_engine``, ``roif`` and ``roif_eco``, but ``sector_engine_lp`` and ``roif_lp`` failed their coverage and mutant checks before they began:

.. code-block:: text

   ERROR coverage     0 of 1 items passed, 0 s
           error run: [[extra_bench]]: there is no file build/lp/reference/*.sv
   SIGNOFF FAIL sector_engine_lp (not signed off): 29 passed; failed: coverage, mutants; not applicable: frozen, levels, faults
   SIGNOFF FAIL roif_lp (not signed off): 30 passed; failed: coverage, mutants, levels; not applicable: faults

The lockstep bench, which both configurations run as an extra bench, reads release 1.2's renamed sources in ``build/lp/reference``. ``make lp-lockstep`` writes them, and the whole runs of record W6 found them in the working build, but ``make signoff`` did not ask for them, so from an empty build they were missing. ``roif_lp``'s levels check failed because it reads the partition's failed report. Every other check of both configurations passed. The run was stopped during the project checks, and commit f62ec27 makes ``make signoff`` depend on ``lp-reference``; the run above is from that commit. The clones of 5f424ab had rebuilt the same hashes as those above.

In the release runs of release 1.3's configurations the goals passed again (``power_mw`` at most 27.3 mW for the partition and 136.2 mW for the top with its partitions), ``roif_lp``'s frozen table passed 8 of 8 against release 1.2's final top, its levels check read the partition's release report, and the record checks passed 23 of 23 and 26 of 26 against ``runs/signoff.csv``. ``make ci`` took 15 minutes 57 seconds with release 1.3's levels through routing, their flow gate, early sign-off, equivalence and the new configurations' lock, design and bench, against 12 minutes 23 seconds for release 1.2 (record REL3), in a clone that shared the machine with the other's ``make signoff``.

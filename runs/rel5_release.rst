REL5: release 1.4
=================

Release 1.4 is commit 732f93a. Its release run was made from fresh clones of that commit, each beside the locked limits, with ``build/`` a link to an empty folder and an empty ``HOME``, on 15 cores: ``make signoff`` in one clone, while another ran ``.ci/run`` (which runs ``make ci``), then the databases that the sign-off command reads (``make route views handoff eco handoff-eco lp-route lp-handoff lp-reference g165-route g165-handoff g165-reference``, 1 min 2 s, as ``make ci`` had built the layouts) and ``signoff run signoff/NAME.toml --release`` at the four configurations of ``make signoff``, one after the other. Releases 1.1, 1.2 and 1.3 were rebuilt from fresh clones of their own release commits.

.. code-block:: text

   .ci/run (make ci)                                        passed, 29 min 28 s
   make signoff                                             make signoff PASS, 2 h 39 min 15 s
     SIGNOFF PASS sector_engine_lp: 31 passed; not applicable: frozen, levels, faults
     SIGNOFF PASS roif_lp: 33 passed; not applicable: faults
     SIGNOFF PASS sector_engine_165: 31 passed; not applicable: frozen, levels, faults
     SIGNOFF PASS roif_165: 33 passed; not applicable: faults
     lp-lockstep PASS: 12 of 12 runs
     lp checks PASS
     g165-compare PASS: 12 of 12 runs
     g165-engine-reset PASS: 2 of 2 runs
     g165 checks PASS
   signoff run signoff/sector_engine_lp.toml --release      8 min 17 s
     SIGNOFF PASS sector_engine_lp: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/roif_lp.toml --release               10 min 55 s
     SIGNOFF PASS roif_lp: 33 passed; not applicable: faults
   signoff run signoff/sector_engine_165.toml --release     8 min 35 s
     SIGNOFF PASS sector_engine_165: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/roif_165.toml --release              12 min 56 s
     SIGNOFF PASS roif_165: 33 passed; not applicable: faults

``make signoff`` rebuilt release 1.1's levels and the ECO's top (the inputs of release 1.3's configurations: long-life constraints and release 1.2's final top for the frozen table), release 1.3's levels and release 1.4's levels from the empty build, ran the sign-off command at the four configurations, each with the lock check, and then every project check on release 1.3's levels (``make lp-checks``) and on release 1.4's (``make g165-checks``: flow gate, routed floorplan, layout checks with trunk, clock slew, drop, TopMetal2 spacing, skew and flat timing, drop at the workload's activity, clock insertion, final-netlist equivalence, four-state reset, scan shift, run-state probe, read-back of the grade's hand-off views, the compare bench and the engine reset bench). The record check of each configuration compared its figures with ``runs/signoff.csv`` and passed.

Layouts
-------

Each clone rebuilt the layouts byte for byte. The sha256 hashes of the final DEF and GDS (first twelve digits):

.. list-table::
   :header-rows: 1

   * - Release
     - Built in
     - Top DEF
     - Top GDS
     - Partition DEF
     - Partition GDS
   * - 1.1
     - clone of 51ab140 (``make route``, 2 min 18 s); clones of 732f93a
     - e975ceef7742
     - b402cbeebfa8
     - 1eae56171660
     - b8472c2c52fe
   * - 1.2 (the ECO's top)
     - clone of d19f545 (``make route eco``, 3 min 16 s); clones of 732f93a
     - 2a1939ff9966
     - 91ca89af7d40
     - release 1.1's
     - release 1.1's
   * - 1.3
     - clone of f62ec27 (``make lp-route``, 1 min 39 s); clones of 732f93a
     - 9becd8179edf
     - beca260597d6
     - eca65b68eae7
     - 04bac82ee310
   * - 1.4
     - clones of 732f93a
     - 1399ff9b18bf
     - 793b39336e07
     - 972091148d46
     - 631916835954

Releases 1.1 and 1.2 have the hashes of records REL2, REL3 and run X1, release 1.3 those of record REL4 and run R6, and release 1.4 those of runs R8 and W8 in the working build. Releases 1.1 and 1.2 left ``make signoff`` with release 1.4 (``make signoff-older`` signs them off); their layouts were rebuilt, their sign-off runs were not made again in this release run.

The first release run
---------------------

A first release run from fresh clones of commit c765c9d passed ``.ci/run`` (30 min 12 s), but its ``make signoff`` stopped at release 1.3's configurations: at ``sector_engine_lp`` every timing check failed, as the file ``build/longlife/longlife.sdc`` was missing, and at ``roif_lp`` the frozen table failed, as ``build/eco/8_final.def`` was missing. Its log was overwritten by the next run in the same folder; the causes are as read from that log when the run stopped.

Release 1.3's configurations read the main build's long-life constraints, and ``roif_lp``'s frozen table starts from release 1.2's final top. Up to commit f62ec27, ``make signoff`` built both as inputs of releases 1.1 and 1.2's configurations; with those moved to ``make signoff-older``, nothing asked for them. Commit 732f93a makes ``make signoff`` depend on them again (``route views handoff eco handoff-eco``) and changes nothing else. The clone of c765c9d, brought to 732f93a, built the databases in 67 s and passed ``--release`` at the four configurations:

.. code-block:: text

   signoff run signoff/sector_engine_lp.toml --release    11 min 33 s   SIGNOFF PASS sector_engine_lp: 31 passed
   signoff run signoff/roif_lp.toml --release             14 min 23 s   SIGNOFF PASS roif_lp: 33 passed
   signoff run signoff/sector_engine_165.toml --release   12 min 34 s   SIGNOFF PASS sector_engine_165: 31 passed
   signoff run signoff/roif_165.toml --release            10 min 1 s    SIGNOFF PASS roif_165: 33 passed

A ``make signoff`` from an empty build at 732f93a, started at the same time, had passed ``sector_engine_lp`` when a restart of the machine stopped every run; it and ``.ci/run`` were started again from empty builds, and the figures at the head of this record are from those runs.

Figures
-------

In the release runs the goals passed again: ``period_ns`` at 6.060 ns and ``power_mw`` at release 1.4's configurations, 27.695 mW (at most 32.6 mW) for the partition and 130.46 mW (at most 151.4 mW) for the top with its partitions, with setup and hold slack +0.221 / +0.068 ns and +0.215 / +0.085 ns, as record W8 read; and release 1.3's power goals. ``roif_165``'s frozen table passed 8 of 8 against release 1.3's final top and ``roif_lp``'s 8 of 8 against release 1.2's; the levels checks read the partitions' release reports; the record checks passed 23 of 23 (partitions) and 26 of 26 (tops) against ``runs/signoff.csv``.

``make ci`` took 29 minutes 28 seconds with release 1.4's levels to GDS, their flow gate, early sign-off, every equivalence job, the grade's proofs and the new configurations' lock, design and bench, in a clone that shared the machine with the other's ``make signoff``. ``make signoff`` took 2 hours 39 minutes 15 seconds for four configurations and both releases' project checks, within the 4 hours allowed, against 2 hours 44 minutes for five configurations at release 1.3 (record REL4).

Not run in this release run: the sign-off command at releases 1.1 and 1.2's configurations (``make signoff-older``), whose layouts were only rebuilt and compared. The survivors' checks of the compare bench (``tests/match_queue.sv``, ``tests/grade_survivors.sv``) and the engine reset bench ran in ``make g165-checks``, not in the configurations' extra benches, so the sign-off command's mutant draws do not see their kills (record W8).

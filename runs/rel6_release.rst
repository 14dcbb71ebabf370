REL6: releases 1.3.1 and 1.4.1
==============================

Releases 1.3.1 and 1.4.1 are commit 8e5dde8. Their release run was made from fresh clones of that commit, each beside the locked limits, with ``build/`` a link to an empty folder and an empty ``HOME``, on 15 cores: ``make signoff`` in one clone, while another ran ``.ci/run`` (which runs ``make ci``); then, in the first clone, ``signoff run signoff/NAME.toml --release`` at the four configurations of ``make signoff``, one after the other, on the databases that ``make signoff`` had built. Releases 1.1, 1.2, 1.3 and 1.4 were rebuilt from fresh clones of their own release commits.

.. code-block:: text

   .ci/run (make ci)                                        passed, 56 min 4 s
   make signoff                                             make signoff PASS, 3 h 49 min 1 s
     SIGNOFF PASS sector_engine_lp: 31 passed; not applicable: frozen, levels, faults
     SIGNOFF PASS roif_lp: 33 passed; not applicable: faults
     SIGNOFF PASS sector_engine_165: 31 passed; not applicable: frozen, levels, faults
     SIGNOFF PASS roif_165: 33 passed; not applicable: faults
     lp-lockstep PASS: 12 of 12 runs
     run-control PASS: 3 of 3 runs
     lp checks PASS
     g165-compare PASS: 12 of 12 runs
     g165-engine-reset PASS: 2 of 2 runs
     run-control PASS: 3 of 3 runs
     g165 checks PASS
   signoff run signoff/sector_engine_lp.toml --release      14 min 44 s
     SIGNOFF PASS sector_engine_lp: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/roif_lp.toml --release               15 min 43 s
     SIGNOFF PASS roif_lp: 33 passed; not applicable: faults
   signoff run signoff/sector_engine_165.toml --release     12 min 19 s
     SIGNOFF PASS sector_engine_165: 31 passed; not applicable: frozen, levels, faults
   signoff run signoff/roif_165.toml --release              14 min 14 s
     SIGNOFF PASS roif_165: 33 passed; not applicable: faults

``make signoff`` built releases 1.1's levels and the ECO's top (the inputs of release 1.3.1's configurations), release 1.3.1's levels and release 1.4.1's levels from the empty build, ran the sign-off command at the four configurations, each with the lock check, and then every project check on release 1.3.1's levels (``make lp-checks``, with the lockstep bench and the run-control bench) and on release 1.4.1's (``make g165-checks``, with the compare bench, the engine reset bench and the run-control bench). Each ``--release`` run gave a separate output folder (``--out build/signoff/release_NAME``) and read the databases of that ``make signoff``; the four ran one after the other while ``make signoff`` went through its last configuration and its project checks. The record checks compared each configuration's figures with ``runs/signoff.csv`` and passed (23 of 23 at the partitions, 26 of 26 at the tops), and the frozen tables passed 8 of 8.

Figures
-------

The goals passed again, with the figures of record W9: ``sector_engine_lp`` +0.337 / +0.075 ns and 26.77 mW, ``roif_lp`` +0.263 / +0.095 ns and 124.20 mW (goal 136.2 mW), ``sector_engine_165`` +0.221 / +0.068 ns and 27.70 mW, ``roif_165`` +0.234 / +0.093 ns and 130.00 mW (goal 151.4 mW), setup and hold slack as the command reads them.

Times
-----

``make signoff`` took 3 h 49 min, against 2 h 39 min at release 1.4 (record REL5), within the 4 hours allowed. It shared the 15 cores with two whole ``.ci/run`` passes (the second at commit 773b232, record C3), rebuilds of releases 1.1 to 1.4 from their own commits, the analysis of record D2 and, at its end, the four ``--release`` runs; at release 1.4 it shared them with one ``.ci/run`` alone. Its time alone on the machine was not measured. ``.ci/run`` at the release commit took 56 min 4 s, since it ran release 1.4.1's bench groups after the layouts; from commit 773b232 on they run beside them, and ``.ci/run`` took 34 min 26 s (record C3). That commit changes only how ``make ci`` orders its parts.

Not run
-------

The sign-off command at releases 1.1 and 1.2's configurations (``make signoff-older``), whose layouts were only rebuilt and compared. The run-control bench does not run a reset that reaches the logic at the first ``cfg_clk`` edge after the RUN's handshakes (record B6).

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
     - clone of 51ab140 (``make route``, 2 min 58 s); clones of 8e5dde8 and 773b232
     - e975ceef7742
     - b402cbeebfa8
     - 1eae56171660
     - b8472c2c52fe
   * - 1.2 (the ECO's top)
     - clone of d19f545 (``make route eco``, 4 min 4 s); clones of 8e5dde8 and 773b232
     - 2a1939ff9966
     - 91ca89af7d40
     - release 1.1's
     - release 1.1's
   * - 1.3
     - clone of f62ec27 (``make lp-route``)
     - 9becd8179edf
     - beca260597d6
     - eca65b68eae7
     - 04bac82ee310
   * - 1.4
     - clone of 732f93a (``make g165-route``)
     - 1399ff9b18bf
     - 793b39336e07
     - 972091148d46
     - 631916835954
   * - 1.3.1
     - clones of 8e5dde8 and 773b232
     - 603f1de0e542
     - eca72950974c
     - release 1.3's
     - release 1.3's
   * - 1.4.1
     - clones of 8e5dde8 and 773b232
     - 5ec2d7fee298
     - 2cce68d74c3e
     - release 1.4's
     - release 1.4's

Releases 1.1 to 1.4 have the hashes of record REL5, and releases 1.3.1 and 1.4.1 those of run R9. The clones of the older commits were built with ``THREADS=4``, the others at the default of 8, with the same hashes.

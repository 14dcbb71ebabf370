C3: coverage, mutants and the placed checks of release 1.4 in CI
=================================================================

Up to commit 53033a5, ``make ci`` ran coverage and mutants only under release 1.1's top configuration (``make bench``), and the placed floorplan and scan check, the four-state reset simulation, the run-state probe and the scan shift only on release 1.1's levels. Release 1.3's and release 1.4's configurations ran lock, design and bench alone, and their trees had these checks only in ``make signoff``. A change to the product's RTL, benches or layout scripts could therefore lose coverage, let a mutant survive, move a pin or a chain, or leave an output unknown after reset, and CI would pass.

Commits 8326f63 to d88418f change this. ``make g165-ci-checks`` runs ``check-floorplan``, ``reset-x``, ``scan-shift`` and ``probe`` in release 1.4's tree, with the settings of ``make g165-checks`` (the scan shift reads the routed netlists). ``make g165-bench`` runs lock, design and bench, coverage, and mutants of ``signoff/sector_engine_165.toml`` and ``signoff/roif_165.toml`` as six runs of the sign-off command, four at a time with four cores each, mutants first. Release 1.1's coverage, mutants and checks leave ``make ci`` for ``make signoff-older``, whose whole runs of ``signoff/sector_engine.toml`` and ``signoff/roif.toml`` hold coverage and mutants, and whose project checks hold the rest, the placed floorplan check added.

Why six runs
------------

One run of all five groups makes its five bench builds (the bench, coverage of the bench and of the extra bench, mutants of both) one after another. Each build is dominated by one compile unit of 23.6 MB (``Vbench___024root__0_long0.cpp``), about 3.5 min on one core and 3.6 GB at its peak, so more cores do not shorten it. As one run of all groups, ``sector_engine_165`` took 22 min 2 s and ``roif_165`` 31 min 24 s at ``-j 4``. As separate runs the builds of different runs overlap. With six at once and five cores each, the first ``make ci`` of the change stopped in release 1.3's coverage when the kernel killed the compile for lack of memory (``Out of memory: Killed process 9541 (cc1plus) ... anon-rss:3166476kB``), so four runs at a time are kept, which peaked at 13.7 GB.

Times
-----

Every time below was measured in a clone with the layouts already built, on 5 cores of the 15 (``taskset``, runs of the sign-off command at ``-j 4`` where stated), while other long runs loaded the machine (load average 15 to 56).

.. list-table::
   :header-rows: 1

   * - Target or run
     - Before
     - After
     - Processor time after
   * - release 1.4's groups (``make g165-bench``)
     - 4 min 7 s and 3 min 59 s, lock, design and bench of both configurations at ``-j 4``
     - 26 min 42 s, six runs four at a time; 23 min 55 s as six at once
     - 113 min
   * - ``roif_165`` mutants alone, ``-j 4``
     -
     - 17 min 25 s (builds 6 min, mutant runs 11 min), 3,584 MB at most
     -
   * - release 1.4's checks (``make g165-ci-checks``)
     - not in CI
     - 2 min 22 s (scan shift 139 s)
     - 3.2 min
   * - release 1.1's ``make bench``, ``-j 4``
     - 11 min 23 s
     - in ``make signoff-older``
     - 33 min
   * - release 1.3's groups as six runs at once (not kept)
     -
     - 25 min 25 s
     - 115 min
   * - ``.ci/run`` (``make ci``) from an empty build, 15 cores, beside a ``make signoff`` in another clone
     - 29 min 28 s at commit 732f93a (record REL5)
     - 56 min 4 s at commit 8e5dde8, the groups after the layouts (31 min 50 s, then 24 min 14 s); 34 min 26 s at commit 773b232, the groups beside the layouts (20 min 17 s for the groups, 34 min 26 s for the layouts and their checks)
     -

Results
-------

Every run of the same sources gave the same kill rates and survivors' places (section CI's time gives one survivor numbered differently). The bars are 26 of 30 over all modules and 14 of 20 in control logic, 90% of lines and branches.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines, branches
     - Mutants, all / control
     - Survivors
   * - ``sector_engine_165``
     - 100%, 98.3%
     - 30 of 30, 17 of 20
     - 95 and 98, ``u_pair_coeff.valid`` never reset (``pair_coeff.sv`` line 79); 99, ``arb_empty`` stuck at 1 in ``u_ctrl.idle`` (``engine_ctrl.sv`` line 140)
   * - ``roif_165``
     - 100%, 99.4%
     - 27 of 30, 19 of 20
     - 2, ``idle_delayed[0]`` stuck at 1 in ``west_idle`` (``roif.sv`` line 1043); 6, ``u_feed0.pick_marker`` inverted in the feed's data gate enable (``engine_feed.sv`` line 114); 28, ``u_engine2.pipe_busy`` stuck at 0 in ``load_busy`` (``sector_engine.sv`` line 236); 109, ``u_trig.in_valid`` stuck at 1 in the trigger FIFO's bypass (``trig_fifo.sv`` line 50)
   * - ``sector_engine_lp``
     - 100%, 98.3%
     - 30 of 30, 18 of 20
     - 95 and 98, as ``sector_engine_165``'s
   * - ``roif_lp``
     - 100%, 99.4%
     - 28 of 30, 19 of 20
     - 6, 10 and 108, at the places of ``roif_165``'s 6, 28 and 109

The uncovered branches are the same two ``else`` arms at every configuration, ``hit_banks.sv`` lines 162 and 182. The survivors stand at the places of record W8's, which answers each; ``roif_165``'s 6 is W8's 7.

CI's time
---------

The first whole ``make ci`` with these changes, ``.ci/run`` in a fresh clone of commit 8e5dde8 with an empty build and an empty ``HOME``, passed in 56 min 4 s, against 29 min 28 s at release 1.4 (record REL5): it ran the bench groups only after every layout and check, and they alone took the last 24 min 14 s. The groups read only release 1.4.1's tree and the renamed reference sources, and a run of lock, design and bench of ``roif_165`` from a tree with no layout passed (16 of 16 bench items, 205 s). Commit 773b232 therefore makes both first and runs the groups beside the layouts, called without their prerequisites so that no file is made by both at once, with their log printed at the end. ``.ci/run`` at that commit passed in 34 min 26 s: the groups ended after 20 min 17 s, and the layouts and their checks, slowed by the groups beside them, after 34 min 26 s (31 min 50 s alone). Both runs shared the 15 cores with a ``make signoff`` in another clone, as at release 1.4. Both gave the kill rates and survivors' places of the table above (``sector_engine_165`` 95, 98, 99; ``roif_165`` 2, 28, 109 and the inverted ``u_feed0.pick_marker``), with the same sources; the last was numbered 7 at commit 8e5dde8 and 6 at commit 773b232, so a survivor's number alone does not name it from run to run.

Not run
-------

``make signoff-older``; its new item, ``make check-floorplan`` on release 1.1's levels, passed alone. Release 1.3.1's coverage and mutants stay out of CI, which holds those of the product's grade, release 1.4.1; they run in ``make signoff``'s whole runs (record W9). The results above were measured on the sources before commit 3ca7423, and record W9 gives the draws on the final sources, with the survivors at the same places.

Runs
====

One row for each run that decided something. Figures are at the slow corner with the long-life derates and 0.2 ns of setup uncertainty, in the functional mode (scan enable and test mode at 0) unless the record says otherwise. Placement overflow is the global-route estimate at placement, as the total of overflowing gcell edges. Area is the standard-cell area without fill, with the SRAMs in brackets. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - S1
     - e37122e
     - sector_engine
     - synthesis, LANES 4 to 7
     - see record
     -
     -
     -
     -
     - 344,000 to 508,000 (297,000)
   * - S2
     - 2676bda
     - both
     - synthesis, LANES 5
     - -1.106, -0.742 (ideal wires)
     -
     -
     -
     -
     - 400,456 (296,931); 445,671 (197,954)
   * - P1
     - 1f77f8e
     - both
     - placement, LANES 6
     - -0.036, -0.29
     - -0.058, -4.4
     - not run
     - 2 edges, 29 edges
     -
     - die 7.74 mm2
   * - P2
     - da3339c
     - sector_engine
     - placement, LANES 5
     - -0.155
     - -4.357
     - not run
     - 113 edges
     -
     - 479,867 (296,931)
   * - P2
     - da3339c
     - roif
     - placement, LANES 5
     - -0.137
     - -0.425
     - not run
     - 20 edges
     -
     - die 6.904 mm2
   * - B1
     - 6ebca7e
     - roif
     - bench under the sign-off command
     -
     -
     -
     -
     -
     -
   * - R1
     - 7bdf106
     - sector_engine
     - routed, trial
     - -0.547 (flat, alone)
     - -2.502
     - -0.026 (fast)
     - 77 edges at global route
     - 0
     - 62% utilization
   * - R2
     - c76295b
     - sector_engine
     - routed and finished
     - +0.218
     - 0
     - +0.040 (fast)
     - 78 gcells at global route
     - 0
     - 505,452 (296,931); 62.4%
   * - R2
     - c76295b
     - roif
     - routed and finished
     - -0.031
     - -0.041
     - +0.050 (fast); flat -0.001
     - 10 gcells at global route
     - 0
     - die 6.904 mm2
   * - R3
     - 0a3f78c
     - sector_engine
     - routed and finished
     - +0.230
     - 0
     - +0.046 (fast)
     - 64 gcells at global route
     - 0
     - 62.5% utilization
   * - R3
     - 0a3f78c
     - roif
     - routed and finished
     - +0.102; flat +0.080
     - 0
     - +0.072 (fast); flat +0.037
     - 6 gcells at global route
     - 0
     - die 6.904 mm2; skew 0.550 ns
   * - R4
     - 2fa7503
     - sector_engine
     - routed and finished
     - +0.213
     - 0
     - +0.047 (fast)
     - 78 gcells at global route
     - 0
     - 62.5% utilization; trunk complies
   * - R4
     - 2fa7503
     - roif
     - routed and finished
     - +0.332; flat +0.213
     - 0
     - +0.051 (fast); flat +0.050
     - 11 gcells at global route
     - 0
     - die 6.904 mm2; skew 0.649 ns; trunk complies
   * - R5
     - d9d91a5
     - sector_engine
     - routed and finished, each corner on its own extraction
     - +0.135
     - 0
     - +0.047 (fast, minimum RC)
     - 121 gcells at global route
     - 0
     - 62.5% utilization; trunk complies
   * - R5
     - d9d91a5
     - roif
     - routed and finished, each corner on its own extraction
     - +0.107; flat +0.063
     - 0
     - +0.066 (fast, minimum RC); flat +0.066
     - 8 gcells at global route
     - 0
     - die 6.904 mm2; skew 0.641 ns; trunk complies
   * - B3
     - f2cc91b
     - roif
     - bench, directed reset runs and the run-state probe
     -
     -
     -
     -
     -
     -
   * - H1
     - 432a87a
     - both
     - hand-off views read back, each corner's own parasitics
     - +0.110, +0.010
     - 0
     - +0.055, +0.064 (fast)
     -
     -
     -
   * - H2
     - be6a7a5
     - both
     - hand-off views of run R4's databases read back, each corner's own parasitics and constraints
     - +0.047, +0.163
     - 0
     - +0.042, +0.062 (fast)
     -
     -
     -
   * - REL1
     - 3a8eb0e
     - both
     - release 1.0: make ci, make signoff, release bars from an empty build
     - sign-off +0.249, +0.365
     - 0
     - sign-off +0.067, +0.067
     -
     - 0
     - SIGNOFF PASS at both levels; make signoff PASS
   * - H3
     - 4f04465
     - both
     - hand-off views of run R5 read back, registers and output ports held apart
     - +0.136, +0.107 at registers
     - 0
     - +0.048, +0.067 (fast) at registers
     -
     -
     -
   * - W4
     - 8f0ba7b
     - both
     - whole sign-off runs of run R5 with --record
     - sign-off +0.330, +0.230
     - 0
     - sign-off +0.070, +0.084
     -
     - 0
     - SIGNOFF PASS at both levels
   * - REL2
     - 51ab140
     - both
     - release 1.1: make ci, make signoff, release bars from an empty build, lock check applied
     - sign-off +0.330, +0.230
     - 0
     - sign-off +0.070, +0.084
     -
     - 0
     - SIGNOFF PASS at both levels; make signoff PASS
   * - X1
     - 8cfd056
     - roif
     - release 1.2: the ROI limit as a functional ECO on run R5's top, routed, final stages and every project check
     - +0.093 (flat +0.071)
     - 0
     - +0.052 (fast, flat +0.052)
     -
     - 0
     - 1,286 cells added, 445 removed, none moved
   * - B4
     - 8cfd056
     - roif
     - release 1.2 bench: release 1.1's runs at L = 0 and the limit's tests in one run
     -
     -
     -
     -
     -
     - ``limit_backpressure`` fails, listed
   * - W5
     - 8cfd056
     - roif
     - whole sign-off run of the ECO's top (run X1) with --record
     - sign-off +0.225
     - 0
     - sign-off +0.065
     -
     - 0
     - SIGNOFF PASS, frozen table and goals held
   * - REL3
     - d19f545
     - both, ECO
     - release 1.2: make ci, make signoff, release bars at the three configurations from empty builds, lock check applied
     - sign-off +0.330, +0.230, +0.225
     - 0
     - sign-off +0.070, +0.084, +0.065
     -
     - 0
     - SIGNOFF PASS at the three configurations; make signoff PASS
   * - A1
     - d19f545 (databases)
     - both, ECO
     - power at the workload by group on release 1.2's final databases
     -
     -
     -
     -
     -
     - partition 27.10 mW, top 131.50 mW by the layout tool's power engine (sign-off 30.40 and 151.40)
   * - R6
     - abee3e2
     - both
     - release 1.3: GDS of both levels, every project check
     - +0.098, +0.013, flat +0.017
     - 0
     - +0.062, +0.035, flat +0.035 (fast)
     -
     - 0
     - 807,603 / 6,193,154 (design area); power 26.77 / 124.26 mW
   * - B5
     - 42d6dd4
     - both
     - release 1.3's RTL in lockstep with release 1.2's on the locked bench's twelve runs; three faults shown failing; mutants and coverage with the lockstep bench as an extra bench
     -
     -
     -
     -
     -
     - 0 mismatches in 12 runs; mutants partition 27/30 and 18/20, top 26/30 and 19/20
   * - W6
     - abee3e2
     - both, release 1.3
     - whole sign-off runs of sector_engine_lp and roif_lp, both with --record
     - sign-off +0.337, +0.205
     - 0
     - sign-off +0.075, +0.069
     -
     - 0
     - SIGNOFF PASS sector_engine_lp (26.77 mW) and roif_lp (124.26 mW)
   * - REL4
     - f62ec27
     - both, ECO, release 1.3
     - release 1.3: make ci, make signoff, release bars at the five configurations from empty builds, lock check applied
     - sign-off +0.337, +0.205 (release 1.3)
     - 0
     - sign-off +0.075, +0.069 (release 1.3)
     -
     - 0
     - SIGNOFF PASS at the five configurations; make signoff PASS; 26.77 / 124.26 mW

   * - T1
     - a67a460
     - both, flat
     - release 1.3's final levels timed at the 165 MHz grade's clocks, every corner and mode, endpoints grouped by class
     - -0.508, -0.593, flat -0.594
     -
     - +0.05 and more, +0.033, flat +0.033 (fast)
     -
     -
     - 430 / 276 / 1,940 failing endpoints, slow corner only

   * - R7
     - b619a97
     - both
     - release 1.4 at 6.060 ns: GDS of both levels, the grade's project checks
     - +0.001, +0.042, flat +0.001
     - 0
     - +0.037, +0.057, flat +0.057 (fast)
     - 2 / 4 gcells
     - 0
     - 791,819 / 6,176,589 (design area), partition 61.6%; read-back misses listed

   * - W7
     - b619a97
     - both
     - release 1.4: whole sign-off runs of both configurations on run R7, without --record
     - sign-off +0.221, +0.077
     - 0
     - sign-off +0.068, +0.074
     -
     - 0
     - every check but record (and levels at the top, which reads the partition's run); 27.70 / 130.47 mW

   * - R8
     - 720bcb5
     - both
     - release 1.4: the partition's early clock-to-output arcs, the top's bank clocks 1.0 ns ahead; GDS of the top, the grade's project checks
     - +0.001, +0.064, flat +0.001
     - 0
     - +0.037, +0.036, flat +0.028 (fast)
     - 7 gcell edges (top)
     - 0
     - 791,819 / 6,177,687 (design area); every project check of the grade passes, read-back included

   * - W8
     - 720bcb5
     - both
     - release 1.4: whole sign-off runs of both configurations on run R8, with --record
     - sign-off +0.221, +0.215
     - 0
     - sign-off +0.068, +0.085
     -
     - 0
     - SIGNOFF PASS at both; 27.70 / 130.46 mW

   * - REL5
     - 732f93a
     - both, releases 1.3 and 1.4
     - release 1.4: make ci, make signoff, release bars at the four configurations from empty builds, lock check applied; releases 1.1 to 1.3 rebuilt from their commits
     - sign-off +0.221, +0.215 (release 1.4)
     - 0
     - sign-off +0.068, +0.085 (release 1.4)
     -
     - 0
     - SIGNOFF PASS at the four configurations; make signoff PASS; 27.70 / 130.46 mW
   * - B6
     - 3ca7423
     - roif, both grades
     - run-control bench: fails 3 of 3 on releases 1.3 and 1.4, passes 3 of 3 on releases 1.3.1 and 1.4.1
     -
     -
     -
     -
     -
     -
   * - R9
     - 3ca7423
     - roif, both grades
     - releases 1.3.1 and 1.4.1: the tops anew from the mended sources, partitions unchanged; every project check of both grades
     - top +0.093, +0.076; flat +0.088, +0.001
     - 0
     - top +0.069, +0.064; flat +0.062, +0.064 (fast)
     - 12, 7 gcell edges
     - 0
     - 6,199,775 / 6,182,487 (top design area)
   * - W9
     - 3ca7423
     - both grades
     - releases 1.3.1 and 1.4.1: whole sign-off runs of the four configurations, with --record
     - sign-off top +0.263, +0.234
     - 0
     - sign-off top +0.095, +0.093
     -
     - 0
     - SIGNOFF PASS at the four; 124.20 / 130.00 mW
   * - C3
     - d88418f
     - both, release 1.4.1's configurations
     - CI: coverage and mutants under sector_engine_165 and roif_165 as six runs four at a time, and the placed floorplan, reset, scan and probe checks on release 1.4.1's tree; release 1.1's move to make signoff-older
     -
     -
     -
     -
     -
     - make g165-bench 26 min 42 s on 5 cores, 13.9 GB at most; .ci/run 56 min 4 s at 8e5dde8, 34 min 26 s at 773b232 with the groups beside the layouts
   * - REL6
     - 8e5dde8
     - both, releases 1.3.1 and 1.4.1
     - releases 1.3.1 and 1.4.1: .ci/run, make signoff, release bars at the four configurations from empty builds, lock check applied; releases 1.1 to 1.4 rebuilt from their commits
     - sign-off top +0.263, +0.234
     - 0
     - sign-off top +0.095, +0.093
     -
     - 0
     - SIGNOFF PASS at the four configurations; make signoff PASS; 124.20 / 130.00 mW
   * - D2
     - e387635
     - roif, releases 1.3 to 1.4.1
     - static drop at the default activity: the top's own power and drop of releases 1.3, 1.3.1, 1.4 and 1.4.1, cell by cell
     -
     -
     -
     -
     -
     - top's own power 130 / 143 / 168 / 189 mW at the default activity; the rise lies at the edge products of the hit ingress units

.. toctree::

   s1_first_synthesis
   p1_p2_outline
   b1_first_bench
   b2_workload_length
   e1_early_vias
   r1_r2_routing
   r3_clock_alignment
   r4_trunk_closure
   f1_rtl_freeze
   c1_check_failures
   w1_whole_signoff
   w2_whole_signoff
   rel1_release
   h1_handoff_readback
   h2_corner_readback
   m1_mutants
   m2_partition_mutants
   l1_lef_agreement
   l2_lvs_view
   d1_drop_activity
   i1_clock_insertion
   b3_reset_directed
   c2_corner_checks
   r5_corner_closure
   h3_readback_r5
   w4_whole_signoff
   rel2_release
   x1_roi_limit_eco
   b4_limit_bench
   w5_whole_signoff
   rel3_release
   a1_power_analysis
   r6_low_power
   b5_lockstep_bench
   w6_whole_signoff
   rel4_release
   t1_grade_timing
   r7_grade165
   w7_grade165_signoff
   r8_grade165
   w8_grade165_signoff
   rel5_release
   b6_run_control_bench
   r9_run_control_tops
   w9_run_control_signoff
   c3_ci_grade_checks
   d2_default_drop
   rel6_release

C2: the layout checks on each corner's own parasitics
=====================================================

The project's timing checks after routing (flat timing, clock skew, clock insertion and clock slew) and the drop check read one extraction of each final database, made with the set-up's cut resistance of 2 ohm, and timed the slow and the fast corner on it at nominal capacitance. The sign-off timing reads one extraction with the technology LEF's cut resistance, written with the capacitance unit at 1.12 pF for the slow corner, 1 pF for the typical and 0.88 pF for the fast (integration notes, section Hand-off views), and it reads the parasitics before the constraints, whose port budgets count from a reference register that is found with the parasitics in place. The checks read the constraints first.

The extract step of ``scripts/flat_timing.tcl`` now writes ``LEVEL.slow.spef``, ``LEVEL.typ.spef`` and ``LEVEL.fast.spef`` into ``CHECK_SPEF_DIR/LEVEL/`` with the flow's extraction corners (``flow/extraction.tcl``), and ``scripts/layout_checks.mk`` passes each script its files as a list of corner and file (``CHECK_SPEF``, ``CHECK_PARTITION_SPEF``, ``CHECK_TOP_SPEF``). Every script holds each file that it reads to its corner's unit line before reading it. Flat timing reads the top and the four partition copies into each scene of both modes by ``read_spef -corner``, because a name given to ``read_spef`` keeps only the last file read under it. The clock-slew check reads each level's three files once by name and binds them to the scenes of both modes. The skew check reads the slow files, clock insertion its corner's own, and the drop check the typical file. Every script reads the parasitics before the constraints, and the two checks that used to extract the database themselves when no file was given no longer do (commits ac36538, 42499ac and 4564d04).

The checks ran on run R4's final databases, netlists, streams and partition views, as stored after that run, with ``CHECK_DIR=build/checks``. ``make -n`` on each target showed no layout stage. The workload run read the bench's workload SAIF of the release run REL1, whose final databases and netlists are those of run R4 byte for byte, with ``-o`` on that file, since its rule in the Makefile depends on the final databases of the build folder. The extraction of both levels took 9 seconds and ``make layout-checks`` 58 seconds. Figures before the change are those of run R4's check folder. That folder kept no partition-alone run, no clock-insertion run and no workload run, so the partition alone was run afresh with the scripts of commit 31f099d on run R4's extraction, and the other two figures are those of run REL1.

.. list-table:: Run R4's databases, one extraction at nominal capacitance against each corner's own (ns unless stated)
   :header-rows: 1

   * - Check
     - Figure
     - Before
     - After
   * - flat timing, top with its four copies
     - func_slow setup / hold
     - 0.213 / 0.138
     - 0.046 / 0.221
   * -
     - func_fast setup / hold
     - 2.219 / 0.050
     - 2.165 / 0.027
   * -
     - shift_slow / shift_fast setup
     - 26.489 / 28.396
     - 26.230 / 28.345
   * - flat timing, partition alone
     - func_slow setup / hold
     - 0.213 / 0.197
     - 0.046 / 0.214
   * -
     - func_fast setup / hold
     - 2.170 / 0.055
     - 2.164 / 0.044
   * - clock skew, top with its four copies
     - spread of the late arrivals (first to last)
     - 0.649 (2.569 to 3.219)
     - 0.647 (2.779 to 3.426)
   * - clock skew, partition alone
     - spread of the late arrivals (first to last)
     - 0.505 (1.024 to 1.529)
     - 0.506 (1.101 to 1.607)
   * - clock insertion, slow
     - ``clk_core`` flip-flops, late, min / mean / max
     - 2.872 / 3.033 / 3.219
     - 3.094 / 3.260 / 3.426
   * -
     - cfg_clk may lead / lag
     - 0.377 / 0.628
     - 0.309 / 0.689
   * - clock insertion, fast
     - ``clk_core`` flip-flops, late, min / mean / max
     - 1.220 / 1.283 / 1.357
     - 1.223 / 1.316 / 1.395
   * -
     - cfg_clk may lead / lag
     - 0.169 / 0.162
     - 0.167 / 0.162
   * - clock slew, partition
     - worst at slow / typical / fast
     - 0.248 / 0.179 / 0.139
     - 0.324 / 0.239 / 0.188
   * - clock slew, top
     - worst at slow / typical / fast
     - 0.385 / 0.256 / 0.170
     - 0.416 / 0.258 / 0.182
   * - static drop, default activity
     - partition VDD / VSS, top VDD / VSS
     - 0.285% / 0.312%, 0.266% / 0.172%
     - 0.285% / 0.312%, 0.266% / 0.172%
   * - static drop, workload
     - partition VDD / VSS, top VDD / VSS
     - 0.133% / 0.172%, 0.266% / 0.139%
     - 0.133% / 0.172%, 0.266% / 0.139%

Every check passed (``layout checks PASS``, ``PASS clock insertion slow``, ``PASS clock insertion fast``, ``PASS ir share roif`` at the workload). The shift mode's hold equals the functional mode's at both corners, before and after.

Two scratch runs on the top split the flat-timing change. The scripts of commit 31f099d on the new typical files (the LEF's cut resistance, constraints first) gave 0.221 / 0.161 ns setup and hold at the slow corner and 0.043 ns hold at the fast. The new script with the typical file in both corners' places, its unit check taken out, gave 0.221 / 0.227 ns and 0.029 ns, the effect of reading the parasitics first. The slow file's capacitance then takes the slow setup from 0.221 to 0.046 ns, on the path from ``u_pair_coeff.read_inner[0][20]`` to ``u_pair_coeff.square_c3[13]`` in every partition copy, which sets the partition's figure alone too. The fast file takes the fast hold from 0.029 to 0.027 ns. Run H1's read-back of run R4's hand-off views with each corner's own parasitics gave 0.062 ns of slow setup in the partition, where the sign-off command reported 0.249 ns (run W2).

Bad inputs
----------

Each changed check was run on the files above with one list entry changed, from the checkout with the R4 inputs, and the extraction step on a missing database. Through make, a scratch parasitics folder whose ``sector_engine.slow.spef`` is the fast file fails in the same way (``make check-skew``, ``make check-flat-timing``, ``make check-clock-slew-sector_engine`` and ``make clock-insertion-slow`` with ``CHECK_SPEF_DIR`` set to it). Every script exited 1.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Lines printed
   * - flat timing
     - partition's fast file as slow
     - ``MISS check_corner_spef: extraction: build/checks/sector_engine/sector_engine.fast.spef reads capacitance at 0.88 pF a unit, the slow corner at 1.12``, ``FAIL flat timing``
   * -
     - top's files missing
     - ``MISS check_corner_spef: extraction: no file build/bad/none.slow.spef for the slow corner``, ``FAIL flat timing``
   * -
     - run R4's single nominal files
     - ``MISS CHECK_PARTITION_SPEF is no list of corners and files: /var/cache/roif/r4/checks/sector_engine/sector_engine.spef``, ``FAIL flat timing``
   * - clock skew
     - top's fast file as slow
     - ``MISS check_corner_spef: extraction: build/checks/roif/roif.fast.spef reads capacitance at 0.88 pF a unit, the slow corner at 1.12``, ``FAIL clock skew``
   * -
     - run R4's nominal partition file as slow
     - ``MISS check_corner_spef: extraction: /var/cache/roif/r4/checks/sector_engine/sector_engine.spef reads capacitance at 1 pF a unit, the slow corner at 1.12``, ``FAIL clock skew``
   * -
     - partition's files missing
     - ``MISS check_corner_spef: extraction: no file build/bad/none.slow.spef for the slow corner``, ``FAIL clock skew``
   * - clock insertion
     - partition's slow file as fast
     - ``MISS check_corner_spef: extraction: build/checks/sector_engine/sector_engine.slow.spef reads capacitance at 1.12 pF a unit, the fast corner at 0.88``, ``FAIL clock insertion fast``
   * -
     - top's files missing
     - ``MISS check_corner_spef: extraction: no file build/bad/none.slow.spef for the slow corner``, ``FAIL clock insertion slow``
   * - clock slew
     - partition's typical file as fast
     - ``MISS check_corner_spef: extraction: build/checks/sector_engine/sector_engine.typ.spef reads capacitance at 1 pF a unit, the fast corner at 0.88``, ``FAIL clock slew sector_engine``
   * -
     - partition without a typical file
     - ``MISS CHECK_SPEF has no file for the typ corner``, ``FAIL clock slew sector_engine``
   * -
     - top's files missing
     - ``MISS check_corner_spef: extraction: no file build/bad/none.slow.spef for the slow corner``, ``FAIL clock slew roif``
   * - ir share
     - partition's slow file as typical
     - ``MISS check_corner_spef: extraction: build/checks/sector_engine/sector_engine.slow.spef reads capacitance at 1.12 pF a unit, the typ corner at 1``, ``FAIL ir share sector_engine``
   * -
     - partition's file missing
     - ``MISS check_corner_spef: extraction: no file build/bad/none.typ.spef for the typ corner``, ``FAIL ir share sector_engine``
   * - extraction
     - database missing
     - ``MISS cannot read build/bad/none.odb``, ``FAIL extraction``

Not covered
-----------

The unit check tells the corners apart by the unit line alone, so a file of another database or of another extraction with the right unit line passes it. Flat timing times the slow and the fast corner only, as before. The top's clock slew still reads the partition through run R4's views, which were characterized on the nominal extraction. The checks extract the final database themselves, and are not compared with the flow's own corner files of the final stage. ``make signoff`` was not run, and the trunk and TopMetal2 checks, which read no parasitics, ran unchanged.

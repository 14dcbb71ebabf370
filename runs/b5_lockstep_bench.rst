B5: release 1.3 in lockstep with release 1.2
=============================================

Release 1.3 must keep release 1.2's function exactly while its clock gates and its activity changes save power. The lockstep bench (``tests/lockstep.sv``) proves this in simulation: it is bound into the design's ``roif``, as the locked bench instantiates it (``roif_tb.dut``), and runs release 1.2's sources beside it on the same inputs. Release 1.2's copy is made by ``make lp-reference`` from ``build/eco/src/rtl`` into ``build/lp/reference``, with every module renamed with the prefix ``r12_`` so that both designs stand in one simulation. The package ``roif_pkg`` is the same in both and is read once. The locked bench, model and bench patch are not changed.

What the bench compares
-----------------------

Every compare is made in each ``clk_core`` cycle once the reset input of the signal's own domain has been high for 8 ``clk_core`` cycles (4 of ``cfg_clk``). Ready, valid, last and status signals are compared in every such cycle. A data bus is compared only while its valid is high, because registers without reset start from different values in the two copies. A mismatch is a ``$error`` with the cycle, the signal and both values, so the run fails. The first two mismatches of each signal are printed, and the bench ends with a line of cycles, comparisons, unit probes and mismatches.

.. list-table::
   :header-rows: 1

   * - Place
     - Compared in every cycle
     - Compared while
   * - top-level ports
     - ``hitN_ready``, ``trig_ready``, ``roi_valid``, ``roi_last``, ``scan_out``; ``s_axi_awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``
     - ``roi_data`` with ``roi_valid``; ``bresp`` with ``bvalid``; ``rresp`` and ``rdata`` with ``rvalid``
   * - each partition's ports
     - ``hit_ready``, ``trip_valid``, ``trip_last``, ``stat_overflow``, ``stat_idle``, ``scan_out``, and the inputs ``hit_valid``, ``trip_ready`` and the three configuration buses
     - ``trip_data`` with ``trip_valid``; the hit beat with ``hit_valid``
   * - ``outer_bcast`` of each engine
     - ``read_test``
     - the outer read register that the lane copies take (``read_word[read_set]``) with ``read_test``
   * - ``pair_coeff`` of each engine
     - whether the read stage holds a pair; the nine strobes to the lanes and the engine control (``shadow_load``, ``table_write``, ``pass_open``, ``null_open``, ``ready_mark``, ``pass_loaded``, ``free_pairs``, ``advance``, ``busy``)
     - the inner and middle words that the read stage takes from the banks while it holds a pair; C1, C2, C3, the predicted z and the owned flag with ``shadow_load``; the table hit with ``table_write``; the pass flags with ``pass_open`` or ``null_open``; the set with ``free_pairs``
   * - each ROI bank
     - ``read_d2``
     - ``sram_out`` with ``read_d2``, where the prefetch buffer takes it
   * - each engine's inner banks
     - (a check of its own, not a compare) a read that ``inner_read`` leaves out must be at the address of that bank's last read, with no write since, because only then does the macro's output still hold the word
     -

The partition and unit compares use probes bound into ``sector_engine``, ``outer_bcast``, ``pair_coeff``, ``roi_bank`` and ``hit_banks``, which find their engine or bank number from their instance path. Release 1.2's side is read through hierarchical names in its own copy. The probes sample at the falling edge of ``clk_core``, and the compare follows at the next rising edge. A probe whose module is gone, as in the sign-off command's mutant builds, which flatten the design, leaves its unit out. ``make lp-lockstep`` requires all 20 probes in every run.

Runs
----

``make lp-lockstep`` runs the twelve runs of ``designs/roif_lp.json``, each with ``+period_ns=6.666``, in the four-state simulator on the tree's RTL (``build/lp/tree/rtl``) with the tree's bench and model and the reference copy. Logs are in ``build/lp/lockstep``. A run passes when it exits cleanly, ends the bench with BENCH PASS, prints no mismatch and has every probe in its summary.

All twelve runs passed on the tree of commit 42d6dd4 (1 minute 29 seconds), with the same counts as on the tree before it:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles compared
     - Comparisons
     - Inner reads skipped
     - Mismatches
   * - ``test=workload``
     - 207,449
     - 16,461,380
     - 199,789
     - 0
   * - ``test=ready``
     - 25,037
     - 1,855,482
     - 7,808
     - 0
   * - ``test=axi``
     - 5,503
     - 360,388
     - 2,549
     - 0
   * - ``test=overflow``
     - 5,017
     - 350,557
     - 3,082
     - 0
   * - ``test=align``
     - 5,447
     - 372,079
     - 2,641
     - 0
   * - ``test=core_reset``
     - 3,085
     - 207,723
     - 1,513
     - 0
   * - ``test=cfg_reset``
     - 4,455
     - 323,765
     - 3,576
     - 0
   * - ``test=reset_min`` (with the random start)
     - 12,885
     - 854,901
     - 5,147
     - 0
   * - ``test=directed``
     - 21,393
     - 1,569,415
     - 9,908
     - 0
   * - ``test=dense``
     - 178,775
     - 12,151,277
     - 4,054
     - 0
   * - ``test=run_reset``
     - 5,813
     - 315,314
     - 992
     - 0
   * - ``test=first_access,limit``
     - 290,864
     - 22,554,007
     - 249,841
     - 0

.. code-block:: text

   PASS test=workload: lockstep: 207449 cycles compared, 16461380 comparisons, 20 of 20 unit probes, 199789 inner reads skipped, 0 mismatches
   lp-lockstep PASS: 12 of 12 runs

In the workload run the inner banks skip 199,789 reads, and every one is at the address of the bank's last read with no write since.

The sign-off configurations of the partition and the top carry the same bench as an ``[[extra_bench]]``. ``signoff run signoff/roif_lp.toml -j 4 --only lock,design,bench --out build/signoff/lp_lockstep_check`` passed lock, design and bench (16 of 16 items), but its bench check runs the design's own bench only, because an extra bench counts for coverage and mutants alone. The coverage runs of both configurations (next section) built the extra bench in Verilator and passed its twelve runs with all 20 probes and no mismatch, with the same counts as above apart from the reset runs (Verilator's own start state), for example:

.. code-block:: text

   lockstep: 207449 cycles compared, 16461380 comparisons, 20 of 20 unit probes, 199789 inner reads skipped, 0 mismatches
   lockstep: 12844 cycles compared, 852297 comparisons, 20 of 20 unit probes, 5147 inner reads skipped, 0 mismatches

An earlier form of the bench read the units through hierarchical names inside the design. The sign-off command's mutant builds flatten the level under test, so those names did not exist there, and the first mutant run of the partition stopped on them (``the bench does not build: ... Can't find definition of 'u_pair_coeff'``). The bound probes replaced them.

Failing inputs
--------------

Three faults were put into copies of the tree's RTL outside the repository, one at a time, and run with ``make lp-lockstep LOCKSTEP_RTL=COPY/rtl LOCKSTEP_DIR=COPY/runs``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs failed
     - First lines
   * - ``pair_gen.sv``: ``inner_read`` on ``!inner_fresh`` in place of ``inner_fresh``
     - 12 of 12
     - ``u_engine3 inner bank 0 written since its last read, at a skipped read is 1, expected 0``; ``u_engine3 inner bank 0 address of a skipped read is 0, the last read was at 3``
   * - ``match_arb.sv``: the spare record's gate enable without ``fire``
     - 4 of 12 (``ready``, ``directed``, ``dense``, ``first_access,limit``)
     - ``u_engine1.trip_last is X, release 1.2 gives 0``; ``u_engine1.trip_data is Xxxxxxxx, release 1.2 gives 1a1d7eb``
   * - ``roi_bank.sv``: the read register's gate enable on ``read_d2`` in place of ``read_d1``
     - 11 of 12 (all but ``run_reset``)
     - ``u_bank1.sram_out is Xxxxxxxx, release 1.2 gives 40000004``; ``u_engine1.trip_ready is X, release 1.2 gives 1``

For example, the inverted ``inner_read`` in ``+test=axi``, where the first event's first pair skips its read after the bank was filled:

.. code-block:: text

   ERROR: tests/lockstep.sv:69: lockstep mismatch at cycle 1862: u_engine3 inner bank 0 written since its last read, at a skipped read is 1, expected 0
   ERROR: tests/lockstep.sv:69: lockstep mismatch at cycle 1862: u_engine3 inner bank 0 address of a skipped read is 0, the last read was at 3
   lockstep: 61877 cycles compared, 4557507 comparisons, 20 of 20 unit probes, 13 inner reads skipped, 2818896 mismatches

and the summary of ``make lp-lockstep`` on that copy:

.. code-block:: text

   FAIL test=axi (exit 1), see COPY/runs/test=axi.log
   lp-lockstep FAIL: 12 of 12 runs

The spare record's fault passes the eight runs in which ``trip_ready`` never falls while a record waits, since only then does the spare register carry a record. The locked bench fails too wherever the lockstep bench fails on these three faults: the first and third stop the engines and the ROI output, and its watchdog ends the run. The lockstep bench alone found the two mutants of the next section. The 12-run results of the first and third faults come from the earlier form of the bench, and the final form gave the same first lines in single runs (``+test=axi``). The spare record's fault was run again with the final form, with the same four runs failing.

Mutants and coverage
--------------------

Both levels were run one at a time with the extra bench in, each in its own folder:

.. code-block:: text

   signoff run signoff/sector_engine_lp.toml -j 4 --only coverage,mutants --out build/signoff/lp_mutants_se
   PASS  coverage     3 of 3 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 983 s
   signoff run signoff/roif_lp.toml -j 4 --only coverage,mutants --out build/signoff/lp_mutants_roif
   PASS  coverage     3 of 3 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 866 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (W4, W5)
     - Release 1.3, locked bench alone
     - Release 1.3, with the lockstep bench
   * - partition mutants, all / control
     - 100% / 85%
     - 27 of 30 (90.0%) / 17 of 20 (85.0%)
     - 27 of 30 (90.0%) / 18 of 20 (90.0%)
   * - top mutants, all / control
     - 90% / 95% (ECO top: 52 drawn, 4 survivors)
     - 25 of 30 (83.3%) / 19 of 20 (95.0%)
     - 26 of 30 (86.7%) / 19 of 20 (95.0%)
   * - partition lines / branches
     - 100% / 100%
     - 100% of 357 / 98.3% of 120
     - the same
   * - top lines / branches
     - 100% / 100%
     - 100% of 852 / 99.4% of 318
     - the same

The lockstep bench caught two mutants that the locked bench passes: in the partition's draw, ``engine_ctrl.sv:140`` with the match queue's empty flag stuck at 1 in the engine's idle (``u_engine3.stat_idle is 1, release 1.2 gives 0``), which was survivor 98 of record M2, and in the top's draw, ``roif.sv:1018`` with ``idle_delayed[0]`` stuck at 1 in the drained snapshot, which is survivor ``roif.sv:950`` of record M1. The two branches left out are the implicit ``else`` of the gated count registers in ``hit_banks.sv`` (lines 162 and 182), which the gating patch makes unreachable: the gate opens only when one of the other branches is taken.

The mutant builds of the sign-off command flatten the level under test, so only 8 of the 20 unit probes stand in the partition's draw (the partition ports and the ROI banks) and none in the top's draw, where the top's ports alone are compared. The prover did not run on either level (a loop or a cell that it cannot model, and ``$mem_v2``), so no survivor was replaced as proved. Each survivor was made by hand in a copy of the tree's RTL and run with the final bench in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Outcome
   * - partition 4, ``sector_engine.sv:59``, ``~rst_n`` stuck at 0 in the configuration registers' gate enable
     - the registers load in reset only when their pins differ from them, which gives the same values
     - stays: no output can change; ``+test=axi`` and ``+test=directed`` pass with no mismatch, in four states
   * - partition 10, ``clock_gate.sv:8``, the test enable of a match-entry gate stuck at 0
     - the gate in scan shift only
     - stays: the bench holds ``scan_en`` at 0, and the test pin is the scan shift simulation's to check, on the netlists
   * - partition 17, ``hit_banks.sv:172``, ``~rst_n`` stuck at 1 in a count register's gate enable
     - nothing: the register has an asynchronous reset
     - stays: no output can change
   * - partition 95 and 98, ``pair_coeff.sv:79``, a stage of the pipeline's valid flag without reset
     - the flag's value from power-up or before a core reset
     - stays: the value is flushed in reset, as for survivors 94 and 97 of record M2
   * - top 5, ``engine_feed.sv:114``, ``pick_marker`` inverted in the data register's gate enable
     - the data word of a marker beat, which the plan leaves unused, at the partition's ``hit_data``
     - caught by ``make lp-lockstep`` (``u_engine0.hit beat is 68ec032, release 1.2 gives 1cd700802``, ``+test=axi``, where the locked bench passes); survives in the sign-off draw, whose flattened top has no partition probe. Release 1.1's survivor ``engine_feed.sv:112``
   * - top 9, ``sector_engine.sv:245``, ``pipe_busy`` stuck at 0 in ``load_busy``
     - the partition's ``stat_idle`` rises early
     - caught by ``make lp-lockstep`` (``u_engine3.stat_idle is 1, release 1.2 gives 0``, ``+test=directed``, where the locked bench passes); survives in the sign-off draw for the same reason. Release 1.1's survivor ``sector_engine.sv:229``
   * - top 10, ``axi_regs.sv:126``, ``~core_running`` stuck at 1 in the configuration's write window
     - nothing: ``drained`` is set only while the block is stopped
     - stays: no output can change
   * - top 22, ``pair_coeff.sv``, a stage of ``final_pair`` inverted in its shift (the draw names no stage)
     - the flag in a stage past the read stage, which nothing reads; at the read stage it would free the banks at the wrong pair, which every run sees
     - stays: no output can change
   * - top 108, ``trig_fifo.sv:50``, ``in_valid`` stuck at 1 in the bypass
     - an extra load of the head register while it is empty
     - stays: release 1.1's survivor ``trig_fifo.sv:49``

Not checked
-----------

- The bench compares in ``clk_core`` cycles only. Outputs of the ``cfg_clk`` domain change on ``clk_core`` edges, since ``cfg_clk`` is divided from it, so no change between samples is missed.
- No compare is made during a reset or in the 8 ``clk_core`` cycles after each reset input rises, and data buses are compared only while their valid is high. What the two copies hold in those cycles is not compared.
- Scan mode is not run: ``scan_en`` and ``test_mode`` stay at 0, as in the locked bench.
- The check of skipped inner reads rests on the SRAM model's output holding from one read to the next with no write in between. The inner banks' words are also compared where ``pair_coeff`` takes them, which does not rest on it.
- The coverage and mutant runs, the failing inputs and the survivors' runs used the tree as built before commit 42d6dd4, whose gating patch changes the enables of the trigger-number hops in ``roif.sv``. Only ``make lp-lockstep`` was run again on the new tree. The draws were not repeated on it.
- The bench was not run on netlists, and the sign-off command's gate-level runs do not take an extra bench.
- The sign-off command's mutant builds flatten the level under test, so its draws see the partition ports and the ROI banks at most (partition draw) or the top's ports alone (top draw). The probes inside the partition and the inner-bank check act only in ``make lp-lockstep`` and in the coverage runs.

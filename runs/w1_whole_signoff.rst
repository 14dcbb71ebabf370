W1: whole sign-off runs
=======================

The sign-off command ran whole at both levels, in both modes and at all three corners, on run R3's layout and the frozen RTL, the partition first (``signoff run signoff/sector_engine.toml --record``, then ``signoff run signoff/roif.toml --record``, 10 and 12 jobs). Their figures stand in ``runs/signoff.csv``, which the command writes under ``--record``.

First runs
----------

The first whole run of the partition, on run R2, passed 28 checks and failed only ``record``, because no run had been made with ``--record``. The first whole run of the top, on R2, failed three checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 111 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst scan_out[4] 1.039 ns (at most 1), output6803/X 1.036 ns (at most 1)
   FAIL  clocks       14 of 16 items passed, 215 s
           fail slew/func/typ_1p20V_25C: 152.38 ps (at most 150), u_feed1.hit_data[7]$_DFF_P_/CLK; 16 of 5752 pins over
   ERROR lvs          11 of 12 items passed, 581 s
           error inside/sector_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The slew and clock-pin misses were mended in the layout (run R3). The LVS item needs a passing whole run of the partition on the same GDS, which the R2 run lacked for want of ``--record``. The GDS also carried time stamps, so a rebuild of the same layout gave a new file, and the partition's run no longer matched; the stream is now written without them.

A whole run of both levels on R3 with the bench as it stood then passed every check of the partition, and every check of the top apart from four pending rows that no longer failed (``drc``, ``lvs``, ``levels``, ``record``; the DRC took 2,254 s). The rows were taken off. The bench then gained two checks for survivors of the partition's mutant draw (record M2: survivors of the partition's mutant draw), so both levels were run whole again.

Final runs
----------

.. code-block:: text

   SIGNOFF PASS sector_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS roif: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - sector_engine
     - roif
   * - setup / hold slack, worst corner (ns)
     - +0.309 / +0.064
     - +0.186 / +0.071
   * - register clock-pin slew, typical (ps)
     - 125.8
     - 116.6
   * - clock skew over the level's own registers (ns)
     - 0.155
     - 0.303
   * - static IR drop
     - 0.042%
     - 0.132%
   * - power, workload (mW)
     - 30.27
     - 149.8, the partitions' 30.27 each included
   * - mutants caught, all / control
     - 100% / 85%
     - 90% / 90%
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
   * - DRC violations
     - 0
     - 0

The top's DRC ended 2,240 s into its run, and its levels check found the partition's run passed on the same GDS and RTL. The top's slack is timed through the partition's views, so it leaves out paths inside the partitions; the project's flat timing covers them (run R3). The command's skew figure counts only each level's own registers; the project's skew across the hierarchy is 0.550 ns (run R3). The top's five mutant survivors are those of record M1, and the partition's three are those of record M2.

make signoff
------------

``make signoff`` on the same files (57 minutes 29 seconds) ran both levels whole again without ``--record``, and each run's record check then held its figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS sector_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS roif: 31 passed; not applicable: frozen, rebuilt, faults
   FAIL trunk sector_engine
   layout checks FAIL: check-trunk-sector_engine
   make signoff FAIL: layout-checks

The flow gate, the routed floorplan check, clock slew, drop, TopMetal2 spacing, skew, flat timing, the final-netlist equivalence, the reset simulation and the scan shift passed. The partition's trunk report is the one miss, and it stands in the pending list.

The scan shift ran 24 chain simulations on the final netlists, while the block has 20 chains at its ports. The partition's run shifts its own 4 chains (768, 769, 769 and 769 flops). The top's run shifts its 20 scan ports, which are the top level's own 4 chains (1,818 flops on each of the three ``clk_core`` chains, 298 on the ``cfg_clk`` chain) and the 4 chains of each of the four partition copies, so every partition chain is shifted once alone and once in each copy.

H1: hand-off views and their read-back
======================================

The hand-off views of both levels were built from run R3's final databases with ``make handoff THREADS=4`` and read back with ``make readback`` (commit 432a87a). The views, their files and their corners are listed in the integration notes, section Hand-off views.

Stream of the top
-----------------

The finish stage already streams the partition's layout into the top: it reads ``build/sector_engine/sector_engine.gds`` after the cells' and banks' streams, and the cell ``sector_engine`` of ``build/roif/roif.gds`` is not empty. The hand-off copies that stream. The read-back compared every cell under ``sector_engine`` in it (211 cells, by shapes on each layer, instances and extent) with the partition's own stream and found them equal, and found no cell without layout apart from the kit's empty bit-cell kit cells.

Extraction corners
------------------

``signoff help timing`` gives slow with maximum RC, fast with minimum RC and typical. The sign-off command's parasitics of the whole runs W1 (``build/signoff/LEVEL/parasitics/``) are one extraction with the platform's rules, written three times with ``*C_UNIT 1.12 PF`` for ``slow_1p08V_125C``, ``*C_UNIT 1 PF`` for ``typ_1p20V_25C`` and ``*C_UNIT 0.88 PF`` for ``fast_1p32V_m40C``, and ``*R_UNIT 1 OHM`` in all three. The hand-off parasitics are built the same way from the layout's own extraction, which reads 3.5% more capacitance than the sign-off command's on the partition (241.9 pF against 233.8 pF over all nets at nominal).

Routed and read back
--------------------

The read-back times each level in fresh OpenSTA sessions from its hand-off netlist, constraints, parasitics and Liberty, the top with the partitions as their hand-off models. The flow's own report (``make report-LEVEL``, ``build/LEVEL/reports/8_final.CORNER.summary.rpt``) times every corner on the nominal extraction, with functional setup and with hold taken with scan enable and test mode free. The read-back repeats exactly that with the nominal file and compares. It then times each mode with each corner's own parasitics, which are the figures chip integration will see.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Check
     - Routed (flow's report)
     - Read back, nominal parasitics
     - Difference
     - Read back, own parasitics, func
   * - sector_engine
     - slow
     - setup
     - +0.230
     - +0.230
     - 0.000
     - +0.110
   * - sector_engine
     - slow
     - hold
     - +0.187
     - +0.213
     - +0.026
     - +0.209
   * - sector_engine
     - fast
     - setup
     - +2.180
     - +2.164
     - -0.016
     - +2.187
   * - sector_engine
     - fast
     - hold
     - +0.046
     - +0.058
     - +0.012
     - +0.055
   * - roif
     - slow
     - setup
     - +0.102
     - +0.103
     - +0.001
     - +0.010
   * - roif
     - slow
     - hold
     - +0.257
     - +0.257
     - 0.000
     - +0.222
   * - roif
     - fast
     - setup
     - +2.058
     - +2.044
     - -0.014
     - +2.080
   * - roif
     - fast
     - hold
     - +0.072
     - +0.072
     - 0.000
     - +0.064

All figures are in ns. In the shift mode hold is +0.209 and +0.055 ns (partition) and +0.223 and +0.064 ns (top) at the slow and fast corners.

The tolerance is 30 ps. Paths between registers read back to the picosecond. Port paths differ because the hand-off constraints count each port budget from one register, picked with the extracted wires at all three corners, while the flow's report picks one in each corner's session before it reads its parasitics. On the partition's ``hit_drop`` input that register's arrival is 1.108 ns against 1.089 ns at the slow corner, so hold reads 0.207 ns instead of 0.187 ns in the layout tool's timer. OpenSTA reads the same path at 0.213 ns, another 6 ps. With constraints written before the parasitics, at the slow corner alone, the layout tool's timer read back 0.230 and 0.187 ns, the flow's figures.

With each corner's own parasitics the top keeps 10 ps of setup at the slow corner, on the layout's extraction at 1.12 times. The sign-off command reported +0.186 ns for the same corner in run W1, and the cause of that difference was not looked into here.

Failing runs
------------

Each bad view was a copy of ``build/handoff`` with one file changed, read with ``make readback-LEVEL READBACK_VIEWS=build/readback_faults/NAME``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Bad view
     - Lines printed
   * - spef
     - partition: the fast parasitics in place of the slow ones
     - ``MISS .../sector_engine_slow_1p08V_125C.spef reads capacitance at 0.88 pF a unit, the slow_1p08V_125C extraction corner at 1.12``, ``READBACK FAIL sector_engine: 1 misses``
   * - nominal
     - partition: the slow parasitics in place of the nominal ones
     - ``MISS slow_1p08V_125C setup: 0.110 ns read back, 0.230 ns in the flow's report, -0.120 ns over the 0.030 ns allowed``, the same at the fast corner (-0.039 ns), and the unit line
   * - sdc
     - partition: the functional constraints without their 282 ``set_input_delay`` and ``set_output_delay`` lines
     - ``MISS reproduce_slow_1p08V_125C: the constraints leave gaps: Warning: There are 100 input ports missing set_input_delay. Warning: There are 39 output ports missing set_output_delay. Warning: There are 102 unconstrained endpoints.``, in all four functional sessions, and ``MISS fast_1p32V_m40C setup: 3.853 ns read back, 2.180 ns in the flow's report``
   * - sources
     - partition: shift constraints that source the sign-off helper and set a variable
     - ``MISS .../sector_engine_shift.sdc does not stand alone: invalid command name "source"``, and both shift sessions stopped
   * - lef
     - partition: one pin's shape moved by 3.84 um in the abstract
     - ``MISS pin cfg_circle_tol[0] is {Metal4 151.580 0.000 151.780 0.720} in the abstract, {Metal4 147.740 0.000 147.940 0.720} in the database``
   * - netlist
     - partition: one fill cell off VSS in the netlist for LVS
     - ``MISS .../sector_engine_pg.v has 78912 cells, 78911 of them on VDD and VSS, the database 78912``
   * - gds
     - top: the stream with the cell ``sector_engine`` emptied
     - ``MISS top cells ['roif', 'sg13g2_inv_16', ...], expected roif alone``

Every copy ended in ``READBACK FAIL`` with exit 2 from make, and the real views passed (``READBACK PASS sector_engine``, ``READBACK PASS roif``). With the stripped constraints the slow setup still read 0.230 ns, since the worst path there lies between registers, so that copy is caught by the gaps.

The floorplan check already compares the top's south edge with the hit merger's frozen order, on the placed and on the routed DEF. On a copy of ``build/roif/8_final.def`` with ``hit0_data[0]`` and ``hit0_data[1]`` swapped, ``scripts/check_floorplan.tcl`` printed ``MISS south edge order breaks at position 0: hit0_data[1] where hit0_data[0] belongs`` and ``FLOORPLAN CHECK FAIL: 1 misses``.

Weaknesses
----------

A wrong file in a corner's own parasitics slot is caught by the unit line and by the comparison with the nominal file, not by slack: in copy ``spef`` the slow setup with its own parasitics moved from +0.110 to +0.297 ns with no figure to hold it to. The partition's timing models were characterized on the nominal extraction at every corner by the views stage that the top depends on, so they differ from models on each corner's own parasitics. The netlist for LVS was checked for its cells and supplies only, and no LVS was run on it.

Run R4
------

On run R4's databases the top's slow setup read back 0.300 ns against the flow's 0.332 ns, 2 ps over the tolerance, and ``make readback`` failed. The constraints writer had counted every port budget from one register picked over all three corners. The hand-off constraints now take the maximum budgets from the register that a session of the slow corner alone picks and the minimum budgets from the fast corner's (``flow/handoff.tcl``, three sessions a mode), which is how the sign-off timing reads setup and hold, one corner a session. 609 budgets of the top and 282 of the partition moved. The read-back then passed (``make handoff readback``, 2 minutes 53 seconds):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Check
     - Routed (flow's report)
     - Read back, nominal parasitics
     - Difference
     - Read back, own parasitics, func
   * - sector_engine
     - slow
     - setup / hold
     - +0.213 / +0.187
     - +0.213 / +0.212
     - 0.000 / +0.025
     - +0.062 / +0.213
   * - sector_engine
     - fast
     - setup / hold
     - +2.180 / +0.047
     - +2.167 / +0.060
     - -0.013 / +0.013
     - +2.188 / +0.054
   * - roif
     - slow
     - setup / hold
     - +0.332 / +0.231
     - +0.305 / +0.252
     - -0.027 / +0.021
     - +0.221 / +0.249
   * - roif
     - fast
     - setup / hold
     - +2.197 / +0.051
     - +2.189 / +0.066
     - -0.008 / +0.015
     - +2.214 / +0.064

The move gained only 5 ps on the top's setup, so the rest of the port paths' difference is not the reference register. The read-back's hold at the ports stays 13 to 25 ps above the flow's figure, the optimistic side, within the tolerance and not explained here. With its own parasitics the partition keeps 0.062 ns of setup at the slow corner where the sign-off command reported +0.249 ns (run W2); the cause was not looked into.

Run H2 replaces this read-back: each corner is now timed on its own parasitics and constraints, the port hold difference is explained there, and the tolerance is 5 ps.

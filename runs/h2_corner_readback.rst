H2: hand-off views and their read-back on each corner's own extraction
======================================================================

The hand-off views now follow the corner definition of the plan (section Corners). Each corner's parasitics are the final stage's own file (``build/LEVEL/8_final.CORNER.spef``), held to the corner's unit line and copied under the hand-off name, and ``flow/handoff.tcl`` no longer extracts. The constraints are written one file a mode and corner (``LEVEL_MODE_CORNER.sdc``), each from a session of that corner alone with its parasitics read first. The top's timing models read the corner's parasitics before the constraints, as the partition's do (commits 44e16f2 and 5a61370).

The read-back times every level, corner and mode from the views alone, with the corner's own parasitics read before its own constraints (``scripts/readback/timing.tcl``). It no longer times the nominal file at the slow and fast corners. The functional setup and the hold with the test pins free are held to the flow's summary (``build/LEVEL/reports/8_final.CORNER.summary.rpt``) at all three corners. Every endpoint of the flow's timing report must be found, and their slacks are shown against it. Each hand-off parasitics file must equal the final stage's own file. The partition's timing models are held to its netlist port by port (commit be6a7a5).

Inputs
------

The views were built from run R4's final databases. The final stage's corner files, the partition's views and the flow's reports came from the flow of commit 1f0d2ee, which the branch merged: ``extract_corners`` in a session that opened ``8_final`` as the final stage does (2.5 s a level), ``flow/views.tcl`` one corner a session (3.4 s in all), and the report step of ``flow/finish.tcl`` at the three corners (3 to 4 s a level). No layout stage ran. ``make handoff`` then took 24 s and ``make readback-LEVEL`` about 2 minutes a level. The failing copies below were read before the branch merged the main line, whose netlist step writes the netlists from the final DEF. After the merge ``make readback THREADS=4`` rebuilt the views and passed in 4 minutes 8 seconds (``readback PASS``) with the same figures.

The port hold
-------------

Run H1 read the hold at the ports 13 to 25 ps above the flow's figure. The port budgets count from a reference register that the sign-off command's helper picks nearest the mean clock arrival when the constraints are read. The hand-off constraints were written with the parasitics read first, as the sign-off timing reads them, while the flow's report read its constraints before its parasitics and picked its register from clock arrivals without the routed wires. On run R4 that moved the partition's slow hold from 0.187 to 0.206 ns (run R5). The flow's report now reads the parasitics first, and the two agree: 0.214 ns read back against 0.215 ns.

A second cause appeared at the fast corner. OpenSTA keeps one reference register a port delay, the later line's, so the single constraints file of run H1, with the slow corner's register on every ``-max`` line and the fast corner's on every ``-min`` line, counted both from the slow corner's register. The partition's fast hold read 0.032 ns against the flow's 0.042 ns, and the layout tool's timer, which keeps each line's register, read 0.042 ns from the same file. With one file a corner both timers read 0.042 ns.

Tolerance
---------

The tolerance on worst slack is now 5 ps, against 30 ps before. Both sides read the same parasitics ahead of the same reference registers, so only the two timers' arithmetic remains. The largest difference was 3 ps (top, typical hold).

.. list-table:: Read back against the flow's report, run R4's databases, each corner's own parasitics and constraints (ns)
   :header-rows: 1

   * - Level
     - Corner
     - Setup, read back / flow
     - Hold, read back / flow
     - Shift mode, setup / hold
   * - sector_engine
     - slow
     - +0.047 / +0.046
     - +0.214 / +0.215
     - +17.442 / +0.214
   * - sector_engine
     - typical
     - +1.650 / +1.649
     - +0.119 / +0.118
     - +18.317 / +0.119
   * - sector_engine
     - fast
     - +2.162 / +2.162
     - +0.042 / +0.042
     - +18.829 / +0.042
   * - roif
     - slow
     - +0.163 / +0.163
     - +0.253 / +0.252
     - +26.197 / +0.253
   * - roif
     - typical
     - +1.512 / +1.512
     - +0.134 / +0.131
     - +27.612 / +0.134
   * - roif
     - fast
     - +2.196 / +2.197
     - +0.062 / +0.061
     - +28.377 / +0.062

The flow reports hold with scan enable and test mode free, the read-back in each mode with its own case analysis, and the functional hold was the same both ways. The flow has no figures of the shift mode. Against run H1 the partition's slow setup fell from +0.062 to +0.047 ns and the top's from +0.221 to +0.163 ns. Between the two runs the extraction took the technology LEF's cut resistance in place of 2 ohm, and the partition's models came to be characterized on each corner's own file. The partition's figures equal the flat timing of the partition alone in run C2 (0.046 / 0.214 ns at the slow corner).

Endpoints
---------

Every endpoint of the flow's lists (200 a corner in the partition, 300 to 302 at the top) was found. Their slacks are not held, since the two timers count a port budget from the reference register's clock differently: the layout tool takes the early arrival with the common path's pessimism removed on the output side, OpenSTA the late one. On ``stat_idle`` at the fast corner the reference register's clock edge stands at 7.1055 ns in OpenSTA (late arrival) and at 7.0394 ns in the layout tool (early arrival and 0.069 ns of removed pessimism), so the slack reads 2.459 and 2.393 ns. The largest differences were at output ports (+0.130 ns on ``stat_overflow`` at the typical corner, +0.069 ns on ``stat_idle`` at the fast corner) and at the top's AXI4-Lite input registers (+0.042 ns hold at ``u_regs.u_aw.entry[0][3]``). Between registers the largest was +0.021 ns at ``u_pair_coeff.square_r2[19]`` (slow setup, listed as 0.12 ns), whose cause was not found. Port by port on the partition, OpenSTA reads up to 0.185 ns more slack than the layout tool on the output budgets at the slow corner (``trip_valid`` setup, ``trip_data[4]`` hold) and 0.088 ns at the fast corner. None of these ports sets a worst slack on run R4.

Partition timing models
-----------------------

The top's worst slack did not move with a partition model characterized on the wrong parasitics (copy ``nominalrc`` below): the top read back exactly the figures of the table. The read-back therefore holds the partition's models to the partition itself. For each corner it times the partition's netlist on the corner's own parasitics, and a wrapper that holds one instance of the corner's model, under the same constraints: the functional file of that corner with every budget counted from the clock's edge at the port, since the model has no register to count from, and without the board's driving cell, as the models are written without it. The worst setup and hold slack at each of the 141 data ports must agree within 50 ps.

The right models agree within 19 ps on setup (``stat_idle``, slow corner) and 43 ps on hold (``trip_data[2]``, slow corner: the model's clock-to-output arc reads 2.357 ns where the netlist's path reads 2.314 ns). The cause of those 43 ps was not found. A slow model characterized on the nominal file misses by 190 ps and 120 ps, so 50 ps separates the two. The top's own models are not checked this way: in a first run under the top's constraints the AXI4-Lite ports read unconstrained in the model (``Inf``) where the netlist times them, so the check was kept to the partition (``-boundary 1`` in ``scripts/checks.mk``).

Failing copies
--------------

Each bad view was a copy of ``build/handoff`` with one file changed, read with ``make readback-LEVEL READBACK_VIEWS=build/readback_faults/NAME``. The copies of run H1 were remade on the new file names. Every copy ended in ``READBACK FAIL`` with exit 2 from make, and the real views passed (``READBACK PASS sector_engine``, ``READBACK PASS roif``).

.. list-table::
   :header-rows: 1

   * - Copy
     - Bad view
     - Lines printed
   * - spef
     - partition: the fast parasitics in place of the slow ones
     - ``MISS .../sector_engine_slow_1p08V_125C.spef reads capacitance at 0.88 pF a unit, the slow_1p08V_125C extraction corner at 1.12``, ``MISS slow_1p08V_125C setup: 0.302 ns read back, 0.046 ns in the flow's report, +0.256 ns over the 0.005 ns allowed``, and the boundary at the slow corner (433 and 367 ps)
   * - nominal
     - partition: the slow parasitics in place of the typical ones
     - ``MISS .../sector_engine_typ_1p20V_25C.spef reads capacitance at 1.12 pF a unit, the typ_1p20V_25C extraction corner at 1``, ``MISS typ_1p20V_25C setup: 1.621 ns read back, 1.649 ns in the flow's report, -0.028 ns over the 0.005 ns allowed``, the typical hold (-0.008 ns) and the boundary at the typical corner
   * - sdc
     - partition: the functional constraints of the slow corner without their 282 ``set_input_delay`` and ``set_output_delay`` lines
     - ``MISS func_slow_1p08V_125C: the constraints leave gaps: Warning: There are 100 input ports missing set_input_delay. Warning: There are 39 output ports missing set_output_delay. Warning: There are 102 unconstrained endpoints.``, ``MISS slow_1p08V_125C hold: 0.221 ns read back, 0.215 ns in the flow's report, +0.006 ns over the 0.005 ns allowed``
   * - sources
     - partition: shift constraints of the slow corner that set a variable and source the sign-off helper
     - ``MISS .../sector_engine_shift_slow_1p08V_125C.sdc does not stand alone: invalid command name "set"``
   * - lef
     - partition: one pin's shape moved by 3.84 um in the abstract
     - ``MISS pin cfg_circle_tol[0] is {Metal4 143.900 0.000 144.100 0.720} in the abstract, {Metal4 147.740 0.000 147.940 0.720} in the database``
   * - netlist
     - partition: one fill cell off VSS in the netlist for LVS
     - ``MISS .../sector_engine_pg.v has 78907 cells, 78906 of them on VDD and VSS, the database 78907``
   * - gds
     - top: the stream with the cell ``sector_engine`` emptied
     - ``MISS top cells ['roif', 'sg13g2_inv_16', 'sg13g2_mux2_2', 'VIA_Via2_YY', 'VIA_via4_5_2810_625_1_7_410_410'], expected roif alone``
   * - nominalrc
     - partition: the slow timing model characterized on the nominal file (the steps of ``flow/views.tcl`` with the slow Liberty and ``8_final.typ.spef``)
     - ``MISS slow_1p08V_125C boundary setup: 46 of 141 ports of the model sector_engine_slow_1p08V_125C.lib over 0.050 ns from the netlist on its own parasitics, worst stat_overflow at -0.279 ns against -0.469 ns (+0.190 ns)``, ``MISS slow_1p08V_125C boundary hold: 40 of 141 ports ..., worst stat_overflow at 2.675 ns against 2.794 ns (-0.120 ns)``

With copy ``nominalrc`` the top's read-back passed (``READBACK PASS roif``) with the figures of the table, so ``make readback`` fails on it through the partition's read-back alone.

Not run
-------

The read-back ran on run R4's databases only. Run R5's re-closed layout was not read back, and ``make signoff`` was not run. The partition's figures with the copies were read by ``make readback-sector_engine``, and the top's only for copies ``gds`` and ``nominalrc``. The endpoint slacks and the port-by-port difference between the two timers are shown, not held, and the timer difference on the output budgets is not resolved. The top's timing models are not compared with its netlist. The boundary check reads no clock other than ``clk_core`` and takes the functional mode only.

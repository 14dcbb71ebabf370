H3: read-back of run R5's hand-off views, registers and output ports apart
==========================================================================

Run R5's databases were rebuilt from an empty build at commit 72d1c0d (``make route views THREADS=8``), and ``make gate`` gave the figures of record R5 to the picosecond: setup +0.135 / +0.107 ns at the slow corner and hold +0.047 / +0.066 ns at the fast corner (partition / top). ``make handoff readback THREADS=8`` then read the hand-off views back as record H2 describes.

The miss
--------

The partition's read-back failed once, at the typical corner:

.. code-block:: text

   MISS typ_1p20V_25C setup: 1.656 ns read back, 1.647 ns in the flow's report, +0.009 ns over the 0.005 ns allowed
   READBACK FAIL sector_engine: 1 misses

Both timers read the same worst register path (``hit_valid`` to ``u_hit_skid.entry[0][8]``, 1.656 ns). The flow's worst slack at the typical corner is the output port ``stat_idle`` at 1.647 ns, which the read-back reads at 1.770 ns. On run R4 no output port set a worst slack, so the 5 ps check on worst slack did not meet the difference that record H2 shows at the endpoints and leaves unresolved.

The cause
---------

The port budgets count from a reference register's clock pin (``-reference_pin``), the same register on both sides (``u_bcast.g_copy[3].bcast_copy_r3t[12]`` at the typical corner). The two timers take a different arrival at that pin:

- The layout tool's timer counts the setup budget from the pin's early arrival (0.788 ns) and adds the common path's pessimism back (0.080 ns), so the required time stands at 6.666 + 0.868 ns. For hold it takes the late arrival with the common path removed. It times the reference pin as a capturing register, the pessimistic reading on both checks.
- OpenSTA, the sign-off command's timer, counts the setup budget from the late arrival (0.990 ns) with no pessimism removed, and the hold budget from the early arrival.

The difference on ``stat_idle`` is 0.990 - 0.868 = 0.123 ns. At a port it can't exceed the spread of the reference pin's late and early arrivals (0.202 ns here), less the common path's pessimism of the port's own launching register. The flow's figure is the lower of the two, so it closes the output ports with more margin than the sign-off timing asks for.

The change
----------

Commit 4f04465. The final report writes a second line in each corner's summary: the worst slack at registers and macros, and the worst at output ports (``split in ns: registers setup ... hold ..., output ports setup ... hold ...``). The read-back computes the same two figures on the hand-off views and holds them apart:

- registers and macros within 5 ps of the flow, as before;
- output ports from 5 ps below the flow's figure up to the reference register's clock spread plus 5 ps above it. The read-back reads that spread itself, at each corner, from the hand-off netlist and parasitics (the largest over the reference pins that the constraints name).

The worst slack of all is still printed beside the flow's, and no longer held by itself. The final stage ran again for the new line, since its script is one of its inputs, and wrote the same DEF as before (the top's ``8_final.def`` with the sha256 hash starting e975ceef7742 both times).

.. list-table:: Read back against the flow's report on run R5, each corner's own parasitics and constraints (ns)
   :header-rows: 1

   * - Level, corner
     - Registers, setup / hold
     - Output ports, setup / hold
     - Clock spread at the reference
   * - partition, slow
     - +0.136 / +0.229 against +0.135 / +0.229
     - +0.807 / +0.628 against +0.621 / +0.444
     - 0.317
   * - partition, typical
     - +1.656 / +0.117 against +1.656 / +0.117
     - +1.770 / +0.367 against +1.647 / +0.244
     - 0.202
   * - partition, fast
     - +2.157 / +0.048 against +2.155 / +0.047
     - +2.305 / +0.216 against +2.224 / +0.134
     - 0.133
   * - top, slow
     - +0.107 / +0.258 against +0.107 / +0.258
     - +0.839 / +0.910 against +0.645 / +0.713
     - 0.644
   * - top, typical
     - +1.380 / +0.142 against +1.379 / +0.142
     - +1.869 / +0.543 against +1.767 / +0.426
     - 0.403
   * - top, fast
     - +2.086 / +0.067 against +2.086 / +0.066
     - +2.452 / +0.333 against +2.385 / +0.270
     - 0.264

Registers agree within 2 ps at every corner. Output ports read 0.063 to 0.197 ns more in the read-back. The top's window is wide, since it takes the larger spread of its two reference registers (one for each clock's ports). The spread column is the read-back's window less the 5 ps tolerance, as the read-back printed it. ``make handoff readback THREADS=8`` passed (``READBACK PASS sector_engine``, ``READBACK PASS roif``, ``readback PASS``, 4 minutes 9 seconds).

The partition's timing models against its netlist (the boundary check of record H2) agreed within 23 ps on setup and 47 ps on hold at every corner. The 47 ps (``scan_out[2]``, slow corner hold) is 3 ps inside the 50 ps tolerance.

Failing inputs
--------------

Each was read with ``scripts/readback/run.tcl`` on the partition's views, with the flow's report folder copied and one figure changed, outside the repository. Each ended in ``READBACK FAIL`` with exit 1:

.. list-table::
   :header-rows: 1

   * - Changed input
     - Line printed
   * - typical summary, output ports setup 1.647 made 1.447
     - ``MISS typ_1p20V_25C setup at output ports: 1.770 ns read back, 1.447 ns in the flow's report, +0.323 ns outside -0.005 to +0.207 ns (the reference register's clock spread)``
   * - fast summary, output ports setup 2.224 made 2.315
     - ``MISS fast_1p32V_m40C setup at output ports: 2.305 ns read back, 2.315 ns in the flow's report, -0.010 ns outside -0.005 to +0.138 ns (the reference register's clock spread)``
   * - slow summary, registers setup 0.135 made 0.125
     - ``MISS slow_1p08V_125C setup at registers: 0.136 ns read back, 0.125 ns in the flow's report, +0.011 ns over the 0.005 ns allowed``
   * - fast summary without its second line
     - ``readback: .../8_final.fast.summary.rpt gives no worst slack at registers and at output ports apart``, ``READBACK FAIL``

The failing copy ``nominalrc`` of record H2 was made again on run R5: the partition's slow timing model written by the steps of ``flow/views.tcl`` with the slow Liberty and ``8_final.typ.spef``, in a copy of ``build/handoff``. The partition's read-back failed on it:

.. code-block:: text

   MISS slow_1p08V_125C boundary setup: 67 of 141 ports of the model sector_engine_slow_1p08V_125C.lib over 0.050 ns from the netlist on its own parasitics, worst stat_idle at -0.502 ns against -0.695 ns (+0.192 ns)
   MISS slow_1p08V_125C boundary hold: 49 of 141 ports of the model sector_engine_slow_1p08V_125C.lib over 0.050 ns from the netlist on its own parasitics, worst stat_idle at 2.875 ns against 3.000 ns (-0.126 ns)
   READBACK FAIL sector_engine: 2 misses

Not run
-------

The other failing copies of record H2 were not made again on run R5. The output-port window is a bound, not a prediction: the read-back does not compute each port's expected difference from its launching register's common path. The top's timing models are still not compared with its netlist.

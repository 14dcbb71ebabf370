B4: the release 1.2 bench
=========================

The testbench and model change of release 1.2 is ``eco/bench.patch``, written from the interface specification (section ROI limit) by a reader who had not written the RTL change. It keeps every run of release 1.1 at L = 0, with the ``ID`` check at version 2 and ``ROI_LIMIT`` and ``ROI_DISCARDED`` among the registers and counters that the runs check. The model carries the limit: the records of the engines ahead of the cut, any subset of the right size of the cut engine's records (their order is free), trailer bit 27 and the count, and ``ROI_DISCARDED``.

``+test`` takes a comma list, run in one simulation, each test after the first from both resets, a new model and the event generator reseeded. ``limit`` stands for the new tests in this order:

.. list-table::
   :header-rows: 1

   * - Test
     - Case
   * - ``roi_limit_reg``
     - reset value, read-back of bits 11:0, a write while running and a write while stopped but not drained (SLVERR, value unchanged), the ``clk_core`` copy loaded only by RUN
   * - ``limit_one``
     - L = 1
   * - ``limit_cut``
     - L in the middle of an engine's part and in engine 3's part, and the interface's example (2, 4, 0 and 3 records at L = 5)
   * - ``limit_exact``
     - L equal to a frame's count (no flag) and above it
   * - ``limit_core_reset``
     - ``rst_core_n`` while records are discarded, an AXI access in the first cycle after it, ``ROI_DISCARDED`` at zero, ``ROI_LIMIT`` kept, and a new RUN
   * - ``limit_backpressure_order``
     - L = 3: ``roi_ready`` falls as a frame's last kept record enters the output register, with 4,093 records to discard (done in 4,200 cycles against 4,209 with ``roi_ready`` high, the next events' hits taken as early); ``roi_ready`` low before a frame, then the 213 queued discards done 230 cycles after it rises; dense events under random ``roi_ready``
   * - ``limit_throughput``
     - the same 120 events at L = 0 and at L = 8 with ``roi_ready`` high: lane utilization 86.5% and 86.7% with 1,906 records discarded, and the run fails if the limited pass is over 1% lower

The ECO configuration lists the twelve runs of release 1.1, with ``+test=first_access,limit`` in place of ``+test=first_access``. In the simulator on the final patched RTL (commit 8cfd056) ``+test=first_access,limit`` passed in 291,086 cycles. ``+test=workload +roi_limit=8`` gives 86.3% lane utilization, as at L = 0, with 3,199 records discarded. In the sign-off command's Verilator the twelve runs passed (record W5).

Faults put into a copy of the patched RTL, one at a time, were each caught by the combined run: a discard that waits for ``roi_ready``, a discard that waits for the output register's load, the flag set on an exact fit, and ``ROI_DISCARDED`` not cleared by ``rst_core_n``. An earlier version of the collector, which counted records as they left and dropped the rest at the head of its receiver, was tried with 22 faults, of which 20 were caught. The two missed are not visible at the ports: ``kept >= L`` in place of ``kept == L`` (``kept`` never passes L) and a ``clk_core`` copy not cleared by ``rst_core_n`` (the block is stopped after the reset and RUN loads the copy again).

Listed miss
-----------

``limit_backpressure`` checks the request that a discarded record never holds an engine or a bank, also while kept records of the same frame are still on their way to the collector. It fails on the final RTL with three errors:

.. code-block:: text

   bench: roi_ready high: last beat taken after 1107 cycles, all 2982 discards after 3089
   BENCH ERROR at 155481.1 ns, cycle 23324: ROI_DISCARDED reads 2982 after 20009 cycles, expected 4970
   bench: roi_ready low: last beat taken after 246 cycles, all 4970 discards after 20009, 0 rising reads
   BENCH ERROR at 176232.4 ns, cycle 26437: with roi_ready low the discards ended after 20009 cycles and the beats after 246, against 3089 and 1107 with it high

Records reach the collector in the order of the frame, so a record to be discarded behind kept records that wait upstream waits with them, which the interface specification states. The test stays in the bench, runnable alone, and out of the sign-off runs, which check the specified behaviour. Meeting the request in full needs each engine's count for the frame before its records reach the collector, which the design does not have.

Not run: L = 4,095 with more than 4,096 records, a RUN that changes L in both directions, a minimum-length ``rst_core_n`` in every cycle of a discard, and random limits (review E9).

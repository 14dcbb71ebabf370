B6: the run-control bench
=========================

Three defects of run control were found at the block's ports against the interface specification, in the sources of releases 1.3 and 1.4: a RUN that acts just before a ``rst_cfg_n`` reset runs with no ROI limit, a STOP to a stopped and drained block lowers STATUS.drained and refuses the next configuration write or RUN, and a hit that waits behind a held marker across STOP and RUN has its overlap copy decided from the old edge and the new margin. The second and third are also in the sources of releases 1.0 to 1.2, the first in release 1.2's.

``tests/run_control_tb.sv`` is a directed testbench of ``roif`` at its ports, written from the interface specification (sections Clocks and resets, Run control, Engines and overlap, ROI limit) and not from the RTL. The locked bench stays as it is. One run covers each defect:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Expected
   * - ``limit_reset``
     - CIRCLE_TOL 0x3FFFFFFF, Z_TOL 0xFFFF, EDGE1 to EDGE3 0x400, ROI_LIMIT 2; RUN, with ``rst_cfg_n`` low for 4 ``cfg_clk`` cycles from just after the edge H of the write's handshakes, so that the ``cfg_clk`` logic is in reset from H+2, H+3, H+4 or H+5; two events of three triplets in every engine each time
     - STATUS 0x1 after the reset, ROI_LIMIT 0; each frame two records and trailer 0x08000002, ROI_DISCARDED +10, TRIPLETS +2 and FRAMES +1 a frame; no write response at H+2, OKAY from H+3 on
   * - ``stop_drained``
     - a block stopped, drained and idle for 200 cycles; STOP with STATUS read at once and back to back, STOP and a Z_TOL write, STOP and RUN
     - STATUS 0x2 throughout, the write and the RUN answered OKAY
   * - ``held_copy``
     - EDGE1 0x00C803EC, OVERLAP_MARGIN 2; stream 0's marker of event P held, then Q's middle hit 0x4E60F005 and marker; STOP, EDGE1 0x00000400, OVERLAP_MARGIN 30, RUN; P completed and dropped, Q completed with stream 1's inner and outer hits
     - Q's frame is its trigger record and a trailer of count 0

The edges are written in ``limit_reset`` because with EDGEn at zero every middle and outer hit lies within a margin of zero and is copied, which would change the counts. A reset that reaches the logic at H+1, where a command may act once or not at all, is not run. The bench ends in ``BENCH PASS`` or ``BENCH FAIL`` with the first mismatch, has a watchdog of 30,000 cycles and takes ``+period_ns``. ``make g165-run-control`` runs it on release 1.4.1's sources at 6.060 ns and ``make lp-run-control`` on release 1.3.1's at 6.666 ns; both are in CI, in ``make g165-checks`` and ``make lp-checks``, and both grades' top configurations list it as an extra bench.

Before and after the mend
-------------------------

In the simulator, on the sources of releases 1.4 and 1.3 as released (commit 0a8dfa2) and on the mended sources (commit 3ca7423):

.. code-block:: text

   release 1.4, 1.3 as released   run-control FAIL: 3 of 3 runs
     limit_reset   BENCH FAIL: 20 mismatches, the first: rst_cfg_n in the logic from edge H+2: frame of trigger 2
                   carries 12 triplet records and trailer 0000000c, expected 2 and 08000002
     stop_drained  BENCH FAIL: 5 mismatches, the first: STATUS read 0 after the first STOP: register 008 reads
                   00000000, expected 00000002
     held_copy     BENCH FAIL: 2 mismatches, the first: frame of Q is 000000003 046432000 100000001 (roi_last
                   above the data), expected 000000003 100000000
   release 1.4.1 at 6.060 ns      run-control PASS: 3 of 3 runs (1,739, 317 and 411 cycles)
   release 1.3.1 at 6.666 ns      run-control PASS: 3 of 3 runs (1,755, 317 and 413 cycles)

On the sources as released the limit is kept when the reset reaches the logic at H+4 or later, as the defect's cause predicts, and both later cases of ``limit_reset`` pass there. The three runs take about 0.4 s together in the simulator. Verilator (``--binary --timing``, as the sign-off command builds extra benches) builds the bench and gives the same results on all four sources; release 1.4.1's passed from four random starts in the simulator and three in Verilator with ``+verilator+rand+reset+2``.

The bench reads nothing inside the block, so it does not tell the mend's mechanisms apart: a first form of the third mend, which took the products again in every cycle that a word waited, also passed, and was replaced for timing (run R9).

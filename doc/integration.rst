Integration notes
=================

These notes are for the chip integrator. The ports, registers and behaviour are given in the interface specification, and the floorplan in the plan.

Requirements on the hit merger
------------------------------

- Every stream ends every event with exactly one marker beat (``hitN_last`` high), also for an event without hits on that stream.
- The marker's ``hitN_data[15:0]`` carries the low 16 bits of the event's trigger number. The block uses it to find lost or misaligned events, and it cannot recover from a stream whose markers carry anything else.
- Every stream and the trigger port carry events in the same order. The trigger port may run ahead of the streams by up to 16 events.
- Data and valid are held until the beat is taken. ``hitN_ready`` comes from a register, so the merger's output register must load on ``hitN_ready`` directly.
- Stream N carries the hits of sector N, with sector 0 at the lowest azimuth. Hits of layer 3 are dropped and counted.

Clocks and resets
-----------------

``cfg_clk`` must be ``clk_core`` divided by two from the same source, with its rising edges on every second rising edge of ``clk_core``. The block times every path between the two clocks as a synchronous path and has no synchronizer between them, so a ``cfg_clk`` of another phase or frequency breaks it. Both clocks enter at the north edge centre.

``rst_core_n`` and ``rst_cfg_n`` are asynchronous, asserted low, and must each be held for at least 4 cycles of their own clock while the clocks run. Either can be applied alone. After a core reset the block is stopped and software must send RUN again. The configuration registers survive a core reset. A RUN answered OKAY has started the block, and one answered SLVERR has done nothing and can be sent again once STATUS reads stopped, drained and out of reset.

Pin order
---------

All wide interfaces are on the south edge, in the hit merger's frozen order from west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
   * - stream 0
     - ``hit0_data[0]`` to ``hit0_data[31]``, ``hit0_valid``, ``hit0_last``, ``hit0_ready``
   * - stream 1 to 3
     - as stream 0
   * - trigger
     - ``trig_number[0]`` to ``trig_number[31]``, ``trig_valid``, ``trig_ready``
   * - ROI output
     - ``roi_data[0]`` to ``roi_data[31]``, ``roi_valid``, ``roi_last``, ``roi_ready``

Each group's pins lie within the span of its group and never interleave with another's. The AXI4-Lite port and the resets are on the west edge. The clocks are at the north edge centre. Each partition's scan pins are on the north edge above that partition, and the top level's own scan chains on the west edge.

Scan
----

``scan_en`` selects shift in every scan flop and enables every clock gate. ``test_mode`` holds both synchronized resets inactive. In shift mode both clocks run at 25 MHz. Bits ``[4N+3:4N]`` of ``scan_in`` and ``scan_out`` are the chains of engine N, bits ``[19:16]`` the top level's.

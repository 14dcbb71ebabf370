Interface
=========

Pisanite-ROIF receives four hit streams and a trigger number for each event, searches each of four azimuthal sectors for slow-pion triplets, and sends one frame of ROI records per event. This page gives what is seen at the ports and in the registers. The arithmetic of the search is in the plan (section Function).

Clocks and resets
-----------------

``cfg_clk`` is ``clk_core`` divided by two outside the block, with its rising edges on every second rising edge of ``clk_core``. Paths between the two clocks are timed as synchronous paths and carry no synchronizer.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - 150 MHz (6.666 ns). Hit streams, trigger, ROI output, engines.
   * - ``cfg_clk``
     - in
     - 75 MHz (13.332 ns), phase-aligned to ``clk_core``. AXI4-Lite.
   * - ``rst_core_n``
     - in
     - Asynchronous, asserted low. Resets the ``clk_core`` domain.
   * - ``rst_cfg_n``
     - in
     - Asynchronous, asserted low. Resets the ``cfg_clk`` domain.

Each reset passes through a two-stage synchronizer of its own domain, so that the logic enters and leaves reset on a clock edge. Both clocks must run while a reset is asserted. A reset must be held low for at least 4 cycles of its own clock (4 ``clk_core`` cycles for ``rst_core_n``, 4 ``cfg_clk`` cycles for ``rst_cfg_n``). The plan derives the length (section Resets). The logic is in reset from the second clock edge after the reset input falls until the second edge after it rises. Each engine adds two more ``clk_core`` cycles of synchronization behind the top level, and it accepts nothing until its own reset has ended.

A reset of ``clk_core`` alone:

- clears the engines, the hit queues, the trigger queue, the ROI banks, the status counters (``ROI_DISCARDED`` of release 1.2 included) and the run state, so the block is stopped afterwards and must be started again with RUN;
- closes every ``clk_core`` port while it lasts (``hitN_ready``, ``trig_ready`` and ``roi_valid`` are low);
- keeps the configuration registers, which live in ``cfg_clk``;
- makes the event alignment unclean: the first event whose markers are resolved afterwards is dropped and counted, since part of it may have arrived before the reset (section Event alignment).

A reset of ``cfg_clk`` alone:

- returns the configuration registers to their reset values and ends any AXI transaction in progress without a response;
- holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low while it lasts, and ``s_axi_bvalid`` and ``s_axi_rvalid`` low;
- leaves traffic running with the configuration loaded at the last RUN. A later RUN loads the registers as they are then written.

A command whose strobe is cut by ``rst_cfg_n`` acts once or not at all. A RUN that acts loads the configuration registers as they are in the ``cfg_clk`` cycle of its ``clk_core`` pulse. A status read that overlaps the start of a ``clk_core`` reset returns each bit either as before or as during the reset.

Hit streams
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hitN_data[31:0]``
     - in
     - Hit word, or the marker's trigger number (N = 0 to 3).
   * - ``hitN_valid``
     - in
     - Beat valid.
   * - ``hitN_last``
     - in
     - Marker beat: the end of the event.
   * - ``hitN_ready``
     - out
     - Beat accepted when valid and ready are both high on a ``clk_core`` edge.

Stream N carries the hits of sector N, which spans azimuth from sector edge N to edge N+1. Edges 0 and 4 are the edges of the concentrator.

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:30]``
     - layer: 0 inner, 1 middle, 2 outer, 3 not used
   * - ``[29:20]``
     - x, two's complement
   * - ``[19:10]``
     - y, two's complement
   * - ``[9:0]``
     - z, two's complement

Each event ends with exactly one marker beat on every stream. Its ``hitN_data[15:0]`` carries the low 16 bits of the event's trigger number, and ``[31:16]`` are ignored. An event without hits on a stream is a single marker. Words of layer 3 are dropped and counted in ``HITS_LAYER3``.

The ready signal is driven from a register. A sender must hold data and valid until the beat is taken.

Trigger
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``trig_number[31:0]``
     - in
     - Trigger number of the next event.
   * - ``trig_valid``
     - in
     - Number valid.
   * - ``trig_ready``
     - out
     - Number accepted.

One trigger number is sent for each event, in the order of the streams' events. The trigger port may run ahead of the streams by up to 16 events or lag behind them. The block compares only bits ``[15:0]`` with the markers and sends all 32 bits in the frame.

Event alignment
---------------

The alignment holds the marker of every stream until the markers of all four streams are in, and then resolves the event with the trigger number at the head of the trigger queue. A stream whose marker is held takes beats until four wait behind the marker, and ``hitN_ready`` then falls. A word of layer 3 that arrives while at most two beats wait is dropped and does not wait. The waiting beats move on when the marker is released.

A number a is older than b when (b - a) mod 65536 lies between 1 and 32767, and newer when it is neither older nor equal. When two held markers differ by exactly 32768, neither is older. When the markers differ and none is older than another, the streams whose marker differs from stream 0's are released. The alignment holds one flag, clean, which is set when the current event began at a common boundary on all streams.

.. list-table:: Resolution of four held markers M0 to M3 and the trigger head T
   :header-rows: 1

   * - Case
     - Action
   * - Markers differ
     - Every stream whose marker is older than another's is released to run on into the same event slot. Clean is cleared. ``RESYNC`` counts 1. The trigger head is not needed.
   * - Markers equal M, T older than M
     - T is discarded and counted in ``TRIGGERS_DROPPED``. The markers stay held.
   * - Markers equal M, T equal to M, clean
     - The event is kept. T goes to the frame, the markers are released to the engines.
   * - Markers equal M, T equal to M, not clean
     - The event is dropped in every engine, T is discarded. ``EVENTS_DROPPED`` and ``TRIGGERS_DROPPED`` count 1 each. Clean is set.
   * - Markers equal M, T newer than M
     - The event is dropped in every engine, T stays. ``EVENTS_DROPPED`` counts 1. Clean is set.
   * - Markers equal, no trigger queued
     - Nothing happens until a trigger number arrives.

So only whole events are lost. For example, if stream 0 loses event 5 and sends 6 and 7, while streams 1 to 3 and the trigger port send 5, 6 and 7, then event 5's slot is found inconsistent and streams 1 to 3 run on to marker 6, trigger 5 is discarded, event 6 is dropped because its slot holds stream 0's hits of event 6 with streams 1 to 3's hits of events 5 and 6, and event 7 is kept. Clean is cleared by every ``clk_core`` reset, power-up included, so the first event resolved after a reset is always dropped. It is also cleared by a RUN that finds any stream in the middle of an event: a stream is in the middle of an event when it has taken any beat since its last released marker, a word of layer 3 included, or when its marker is held unresolved.

A dropped event gives no frame. Its hits are discarded in the engines without a search.

ROI output
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``roi_data[31:0]``
     - out
     - Record.
   * - ``roi_valid``
     - out
     - Record valid.
   * - ``roi_last``
     - out
     - Last record of a frame (the trailer).
   * - ``roi_ready``
     - in
     - Record taken when valid and ready are both high.

``roi_data``, ``roi_valid`` and ``roi_last`` come from a register that loads when ``roi_ready`` is high or the register holds no record, one gate behind the pin. So ``roi_valid`` may rise while ``roi_ready`` is low, and once high it stays high, with the record unchanged, until the record is taken. One record leaves in every cycle in which ``roi_ready`` is high and a record is waiting, also across the change from one engine's records to the next.

Each kept event gives one frame, in the order of the events. A frame is the trigger record, then the triplet records of engines 0, 1, 2 and 3 in that order, then the trailer.

.. list-table:: Records
   :header-rows: 1

   * - Record
     - Bits
     - Content
   * - Trigger
     - ``[31:0]``
     - the event's trigger number
   * - Triplet
     - ``[31:30]``
     - engine number
   * -
     - ``[29:20]``, ``[19:10]``, ``[9:0]``
     - x, y and z of the triplet's inner hit, as in the hit word
   * - Trailer
     - ``[31:28]``
     - bit N set when engine N dropped a hit of this event because a layer bank was full
   * -
     - ``[27]``
     - release 1.2: set when the ROI limit discarded at least one triplet record of the frame (zero in release 1.1)
   * -
     - ``[26:20]``
     - zero
   * -
     - ``[19:0]``
     - number of triplet records in the frame, saturating at 1,048,575; with a ROI limit, the records that the frame carries

The order of the triplet records within one engine's part of a frame is free. Every triplet of the engine's search set that passes both tolerances gives one record, so an inner hit appears once for each middle and outer pair that it forms a triplet with.

Backpressure is lossless. With ``roi_ready`` low, the ROI banks fill, the engines stop their search, their hit banks stay full, and ``hitN_ready`` falls. Nothing is dropped because of ``roi_ready``.

ROI limit (release 1.2)
-----------------------

``ROI_LIMIT`` caps the triplet records of a frame at L, its bits ``[11:0]``. L = 0 means no limit, and the block then behaves exactly as release 1.1. With L above 0 a frame carries at most L triplet records: all records of the engines ahead of the engine in whose part the L-th record falls, then the first records of that engine's part as the engine delivers them (in its free order), up to L in all, and no record of a later engine. Trigger record and trailer are always sent.

Each further triplet record of the event is taken from its ROI bank and discarded when it reaches the collector, at one record a cycle, whether ``roi_ready`` is high or not. It is never seen at the port, and it is counted in ``ROI_DISCARDED`` and not in ``TRIPLETS``. Kept records are lossless under backpressure as before.

Records reach the collector in the order of the frame, and with ``roi_ready`` low the collector holds three of them (its output register and a receiver of two). Once the last kept record of a frame has entered the collector, the rest of the frame is discarded at one record a cycle whatever ``roi_ready`` does, and no engine or bank is held by it. A record to be discarded that is behind kept records which have not yet entered the collector waits with them, as every record does, but never for ``roi_ready`` itself.

The trailer of a frame that discarded at least one record has bit 27 set and the count L in ``[19:0]``. A frame whose records number exactly L, or fewer, carries them all, and its trailer has bit 27 clear and their number as count.

For example, with L = 5 and engines 0 to 3 giving 2, 4, 0 and 3 records, the frame carries engine 0's two records and three of engine 1's four, then the trailer with bit 27 set and count 5. One record of engine 1 and three of engine 3 are discarded, and ``ROI_DISCARDED`` counts 4.

L is a configuration register. The collector uses the ``clk_core`` copy that RUN loads, so a value written while stopped takes effect at the next RUN.

Engines and overlap
-------------------

Engine N searches the hits of stream N together with copies of middle and outer hits from streams N-1 and N+1 that lie within the overlap margin of the shared edge. Inner hits are never copied, so only the engine that owns the inner hit reports a triplet. The distance of a hit (x, y) from edge E, whose unit vector is (ex, ey), is d = (x ey - y ex) >>> 10 with the vector in two's complement at 10 fractional bits. A middle or outer hit of stream N is copied to engine N-1 when N is at least 1 and abs(d) to edge N is at most ``OVERLAP_MARGIN``, and to engine N+1 when N is at most 2 and abs(d) to edge N+1 is at most ``OVERLAP_MARGIN``.

Each engine keeps at most 256 hits of each layer in an event. Further hits of that layer are dropped, counted in ``HITS_OVERFLOW`` and flagged in the trailer. The first 256 hits to arrive at the engine are kept. For inner hits that is the first 256 of the stream. For middle and outer hits the arrival order of copies against the own stream's hits is free.

AXI4-Lite
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - write address
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - write data
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - write response
   * - ``s_axi_araddr[11:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - read address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - read data

The slave serves one transaction at a time. A write needs both its address and its data. When a write and a read are both waiting in the same ``cfg_clk`` cycle, the write is served first and the read returns the value after the write. The response channels are driven from registers that load when the master's ready is high or the register is empty, so a response may be offered before the master is ready, as AXI requires, and stays unchanged until it is taken. Address bits ``[1:0]`` are ignored. A write must have ``s_axi_wstrb`` all ones. A write with any other strobe returns SLVERR and changes nothing.

Responses are OKAY (0) or SLVERR (2). SLVERR is returned, and nothing changes, for a write to a read-only or unmapped address, for a write to a configuration register while the block is not both stopped and drained or while the ``clk_core`` logic is in reset, and for a RUN that is refused. A read of an unmapped address returns zero with SLVERR.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - read
     - 0x524F02nn
     - ``[31:16]`` 0x524F, ``[15:8]`` version (1 in release 1.1, 2 in release 1.2), ``[7:4]`` zero, ``[3:0]`` LANES
   * - 0x004
     - ``CONTROL``
     - write
     - 
     - ``[0]`` RUN, ``[1]`` STOP. Reads as zero.
   * - 0x008
     - ``STATUS``
     - read
     - 0x2
     - ``[0]`` running, ``[1]`` drained (0 while running), ``[2]`` ``clk_core`` logic in reset
   * - 0x010
     - ``CIRCLE_TOL``
     - read, write
     - 0
     - ``[29:0]`` circle tolerance
   * - 0x014
     - ``Z_TOL``
     - read, write
     - 0
     - ``[15:0]`` z tolerance
   * - 0x018
     - ``RADIUS_RATIO``
     - read, write
     - 0x100
     - ``[11:0]`` k, unsigned, 8 fractional bits
   * - 0x01C
     - ``OVERLAP_MARGIN``
     - read, write
     - 0
     - ``[11:0]`` margin
   * - 0x020, 0x024, 0x028
     - ``EDGE1`` to ``EDGE3``
     - read, write
     - 0
     - ``[27:16]`` ey, ``[11:0]`` ex of the edge between sectors N-1 and N
   * - 0x02C
     - ``ROI_LIMIT``
     - read, write
     - 0
     - release 1.2: ``[11:0]`` most triplet records in a frame, 0 for no limit
   * - 0x040
     - ``FRAMES``
     - read
     - 0
     - frames sent
   * - 0x044
     - ``TRIPLETS``
     - read
     - 0
     - triplet records sent
   * - 0x048
     - ``EVENTS_DROPPED``
     - read
     - 0
     - event slots dropped by the alignment
   * - 0x04C
     - ``TRIGGERS_DROPPED``
     - read
     - 0
     - trigger numbers discarded without a frame
   * - 0x050
     - ``RESYNC``
     - read
     - 0
     - marker sets found inconsistent
   * - 0x054
     - ``HITS_LAYER3``
     - read
     - 0
     - words of layer 3 dropped
   * - 0x058
     - ``HITS_OVERFLOW``
     - read
     - 0
     - hits dropped at a full layer bank, all engines
   * - 0x05C
     - ``ROI_DISCARDED``
     - read
     - 0
     - release 1.2: triplet records discarded by the ROI limit

Unused bits of writable registers read as zero and ignore writes. Tolerances and the margin are unsigned. ``HITS_LAYER3`` and ``HITS_OVERFLOW`` count hits when they are dropped, also in events that the alignment drops later. ``FRAMES`` and ``TRIPLETS`` count as the trailer and each triplet record leave the port, and ``ROI_DISCARDED`` as each record is discarded. The counters are 32 bits, live in ``clk_core`` and wrap. They count every event, also in consecutive ``clk_core`` cycles and in several engines in one cycle, and they read as a value of one ``clk_core`` cycle.

Run control
-----------

The block leaves reset stopped. RUN loads the configuration registers into the ``clk_core`` copy that the engines and the stream ingress use, and opens the ports. It is taken only while the block is stopped and drained and the ``clk_core`` logic is out of reset, as STATUS shows them in the ``cfg_clk`` cycle in which the write is served. Otherwise it returns SLVERR at once and does nothing.

A RUN that is taken is answered only after its pulse has reached ``clk_core``, one ``cfg_clk`` cycle later than other writes. With no other transaction open, ``s_axi_bvalid`` rises at the first ``cfg_clk`` edge after the later of the address and data handshakes, and at the second for a RUN that is taken. The response is OKAY when the RUN has acted, and STATUS.running is then already set. It is SLVERR when the pulse is lost to a ``clk_core`` reset, and the RUN then has no effect. So OKAY always means that the block was started, also for a ``clk_core`` reset shorter than its minimum length. A reset that begins after the RUN has acted stops the block again, as every ``clk_core`` reset does.

STOP is always accepted. It closes ``hitN_ready`` and ``trig_ready`` wherever the streams are in their events. The last beat or trigger number can be taken as late as the fourth ``clk_core`` edge after the edge at which the STOP's ``s_axi_bvalid`` rises, and it is handled as any other. Events that are complete at the alignment finish and leave as frames. After a STOP, STATUS.drained is set once nothing more can move: no event is being searched or waiting for a search, the ROI banks and the collector are empty, and the alignment cannot resolve what it holds. Hits of an event that is only partly received stay in the banks, and beats behind a held marker stay in the stream's ingress.

Because the configuration may change before the next RUN, a RUN that finds any stream in the middle of an event clears clean, so the first event resolved after that RUN is dropped and counted (section Event alignment). Beats that a stream took behind its held marker are routed, and their copies decided, with the configuration loaded when the marker is released. Their event is resolved as any other.

A write with STOP set acts as STOP, whatever bit 0 holds. A write of zero does nothing and returns OKAY. A command reaches ``clk_core`` as exactly one pulse, so the running bit reads as changed in the ``cfg_clk`` cycle after the write response.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. While high, every scan flop takes its scan input and every clock gate is open.
   * - ``test_mode``
     - in
     - While high, the synchronized resets of both domains, the engines' own included, are held inactive.
   * - ``scan_in[19:0]``
     - in
     - Chain inputs. Bits ``[4N+3:4N]`` feed the four chains of engine N, bits ``[18:16]`` the top level's ``clk_core`` chains and bit 19 its ``cfg_clk`` chain.
   * - ``scan_out[19:0]``
     - out
     - Chain outputs, bit for bit as ``scan_in``.

In functional use ``scan_en`` and ``test_mode`` must be held low. ``scan_in`` is then ignored, and ``scan_out`` carries the last flop of each chain, which means nothing outside shift (the RTL, which has no chains, drives it low). For shift both are held high and both clocks run at 25 MHz in one phase. Each chain moves one bit on every rising edge of its own clock, ``clk_core`` for bits 0 to 18 and ``cfg_clk`` for bit 19, from ``scan_in`` through its flops to ``scan_out``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI read and write to one register in the same cycle
     - The write is served first; the read returns the new value.
   * - Configuration write while running, not drained or in ``clk_core`` reset
     - SLVERR, value unchanged.
   * - RUN while running, not drained or in ``clk_core`` reset
     - SLVERR, no effect.
   * - RUN taken as a ``clk_core`` reset begins
     - OKAY if the RUN acted before the reset took hold, with STATUS.running set when the response is given. Otherwise SLVERR, no effect.
   * - STOP or any other access while a RUN waits for its response
     - Served after that response, since the slave serves one transaction at a time.
   * - ``rst_cfg_n`` while a RUN waits for its response
     - No response. The RUN acts once or not at all.
   * - Status read during a ``clk_core`` reset
     - OKAY. Counters read zero, STATUS reads 0x6 (drained, in reset).
   * - Layer bank full
     - Later hits of that layer in that event are dropped and counted; the trailer flags the engine.
   * - ROI bank full
     - The engine stops until the bank has room; nothing is lost.
   * - ``roi_ready`` held low
     - Banks fill, engines stop, ``hitN_ready`` falls; nothing is lost.
   * - Marker whose number disagrees
     - Resolved as in the table of section Event alignment.
   * - Stream and trigger both at the engine in one cycle
     - Independent; the trigger queue holds 16 numbers.
   * - Own hit and neighbor copy at one engine in one cycle
     - One word enters the engine per cycle; the order between sources is free.
   * - Release 1.2: ``ROI_LIMIT`` written while running or not drained
     - SLVERR, value unchanged, as for every configuration register.
   * - Release 1.2: the L-th record is the frame's last triplet record
     - All records are carried. Trailer bit 27 clear, count L, nothing discarded.
   * - Release 1.2: the limit falls in the middle of an engine's part
     - That engine's first records up to L in all are carried, its others and all of later engines are discarded. Bit 27 set, count L.
   * - Release 1.2: the limit falls in engine 3's part
     - Engines 0 to 2 complete, the rest of engine 3 discarded. Bit 27 set, count L.
   * - Release 1.2: L above the frame's count
     - All records carried, bit 27 clear, count as without a limit.
   * - Release 1.2: records discarded while ``roi_ready`` is low
     - Once the frame's last kept record has entered the collector, the rest of the frame is discarded at one record a cycle; the kept records and the trailer wait for ``roi_ready``.
   * - Release 1.2: ``clk_core`` reset while records are discarded
     - As any ``clk_core`` reset: the frame is lost, ``ROI_DISCARDED`` reads zero from the reset on, and the ``clk_core`` copy of L returns to 0 until the next RUN. ``ROI_LIMIT`` keeps its value. An access in the first ``cfg_clk`` cycle after the reset is served as any other.

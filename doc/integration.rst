Integration notes
=================

Pisanite-ROIF is placed in the chip as one hard block, ``roif``, of 4,169.76 x 1,655.64 um (6.904 mm2, runs F1 and R3), with its four ``sector_engine`` partitions inside. The ports, registers and behaviour are given in the interface specification, and the floorplan in the plan (section Floorplan). Figures below are measured on the final databases of run R3 unless another run is named.

Requirements on the hit merger
------------------------------

- Every stream ends every event with exactly one marker beat (``hitN_last`` high), also for an event without hits on that stream.
- The marker's ``hitN_data[15:0]`` carries the low 16 bits of the event's trigger number. The block uses it to find lost or misaligned events, and it cannot recover from a stream whose markers carry anything else.
- Every stream and the trigger port carry events in the same order. The trigger port may run ahead of the streams by up to 16 events.
- Data and valid are held until the beat is taken. ``hitN_ready`` comes from a register, so the merger's output register must load on ``hitN_ready`` directly.
- Stream N carries the hits of sector N, with sector 0 at the lowest azimuth. Hits of layer 3 are dropped and counted.

Clocks
------

Both clock pins are on Metal4 at the north edge, ``cfg_clk`` at x = 2,087.04 um and ``clk_core`` at x = 2,102.40 um. ``cfg_clk`` must be ``clk_core`` divided by two from the same source, with its rising edges on every second rising edge of ``clk_core``. The block times every path between the two clocks as a synchronous path and has no synchronizer between them, so a ``cfg_clk`` of another phase or frequency breaks it.

The insertion delay from each clock pin to the registers, flat over the block with its partitions, one corner a timing session, with the pin driven by ``sg13g2_buf_2`` (``make clock-insertion`` in the release run REL2, on run R5's layout; the method is run I1's):

.. list-table:: Arrival at the registers from the clock pin (ns), minimum / mean / maximum
   :header-rows: 1

   * - Clock pin, sinks
     - Corner
     - Nominal
     - Long-life set-up, early to late
   * - ``clk_core``, 17,754 flip-flops
     - slow
     - 2.725 / 2.910 / 3.086
     - 2.457 to 3.469
   * -
     - fast
     - 1.106 / 1.249 / 1.357
     - 0.993 to 1.512
   * - ``clk_core``, 28 SRAM clock pins
     - slow
     - 2.322 / 2.446 / 2.660
     -
   * -
     - fast
     - 0.959 / 1.067 / 1.137
     -
   * - ``cfg_clk``, 298 flip-flops
     - slow
     - 2.578 / 2.645 / 2.689
     - 2.322 to 3.032
   * -
     - fast
     - 1.133 / 1.158 / 1.183
     - 1.014 to 1.327

The SRAM clock pins are advanced on purpose for their read path (plan, section Clocking) and are not to be balanced. The port budgets below count from the mean arrival at the block's registers, so the chip's registers on the block's ports should be balanced to the ``clk_core`` mean (2.910 ns at the slow corner and 1.249 ns at the fast corner) or to the ``cfg_clk`` mean for the AXI4-Lite port.

Inside the block the ``cfg_clk`` tree is matched to ``clk_core`` at the registers that cross between them, so the chip must deliver the two clocks in phase at the pins, not each balanced to its own insertion delay. The crossing paths leave ``cfg_clk`` between 0.184 ns ahead of and 0.114 ns behind ``clk_core`` at the pins, set by hold at the fast corner (release run REL2). The slow corner alone would allow 0.377 ns ahead and 0.589 ns behind.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous, asserted low, and enter on Metal3 at the west edge. Each must be held low for at least 4 cycles of its own clock (26.7 ns for ``rst_core_n``, 53.3 ns for ``rst_cfg_n``) while both clocks run. The block needs 3 ``clk_core`` cycles and 2 ``cfg_clk`` cycles, and the specified 4 leave a cycle or more in hand (plan, section Resets). Either reset can be applied alone:

- ``rst_core_n`` alone clears the engines, the queues, the ROI banks, the counters and the run state, and closes the hit, trigger and ROI ports while it lasts. The configuration registers survive it. The block is stopped afterwards, software must send RUN again, and the first event resolved after the reset is dropped and counted in ``EVENTS_DROPPED``.
- ``rst_cfg_n`` alone returns the configuration registers to their reset values and ends an AXI4-Lite transaction in progress without a response. Traffic goes on with the configuration loaded at the last RUN, so software must write the configuration again before the next RUN.

A RUN answered OKAY has started the block. One answered SLVERR, as a RUN is whose strobe a ``rst_core_n`` reset cuts, has done nothing and can be sent again once STATUS reads stopped, drained and out of reset.

Power
-----

The supply pins are the top level's TopMetal2 straps, 32 of VDD and 33 of VSS, each 4 um wide and running horizontally across the core from x = 9.60 um to 4,160.16 um. VDD and VSS alternate every 25.2 um, from VSS at y = 15.64 um to VSS at y = 1,628.44 um. Below them the top level has TopMetal1 straps of 2.2 um at 25.2 um over the strip and the channels, Metal5 straps of 1.6 um at 24 um across the strip's SRAMs and Metal1 rails, and each partition has TopMetal1 straps of 2.2 um at 37.8 um, Metal5 straps across its SRAMs and Metal1 rails (plan, section Floorplan).

The block's static drop is taken at the typical corner with every TopMetal2 pin held at the supply along its whole length, and adds up the partition's and the top level's:

.. list-table:: Static drop inside the block
   :header-rows: 1

   * - Activity
     - Partition, VDD / VSS
     - Top level, VDD / VSS
     - Block, VDD / VSS
     - Run
   * - the timer's default
     - 0.281% / 0.264%
     - 0.216% / 0.187%
     - 0.497% / 0.451%
     - R5, REL2
   * - the testbench's workload
     - 0.202% / 0.159%
     - 0.216% / 0.159%
     - 0.418% / 0.318%
     - REL2 (the method of D1)

The block's shares are 2.0% in a partition and 1.0% at the top level, and it uses at most 0.497%, so at least 2.50% of the 3% is left for the chip's grid from the chip's supply to the block's TopMetal2 straps. That part includes the drop along the straps themselves if the chip feeds them from their ends. Fed from both ends, a strap of 4,150 um (about 15 ohm from the kit's 0.0145 ohm per square) drops about 6.4 mV (0.53%) at its middle at the workload's 130.2 mW (run D1) and about 21 mV (1.8%) at the default's 433.2 mW (run R3), by an estimate that spreads each rail's current evenly over its straps and that no run has measured.

Port budgets
------------

The constraints assume these delays outside the block, counted from the mean clock arrival at the block's registers. Minimum delays are 0 ns, every input is driven by ``sg13g2_buf_2`` and every output drives 25 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``hitN_data``, ``hitN_valid``, ``hitN_last``, ``hitN_ready``
     - ``clk_core``
     - 2.7 ns
     - 10 ns
   * - ``trig_number``, ``trig_valid``, ``trig_ready``
     - ``clk_core``
     - 3.0 ns
     - 10 ns
   * - ``roi_data``, ``roi_valid``, ``roi_last``, ``roi_ready``
     - ``clk_core``
     - 2.7 ns
     - 10 ns
   * - ``s_axi_*``
     - ``cfg_clk``
     - 6.7 ns
     - 10 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk_core``
     - 2.7 ns
     - 10 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``cfg_clk``
     - 2.7 ns
     - 10 ns
   * - ``rst_core_n``
     - ``clk_core``
     - 2.7 ns, and at most 6.666 ns from the pin to the synchronizer
     - 10 ns, and at most 40 ns
   * - ``rst_cfg_n``
     - ``cfg_clk``
     - 2.7 ns, and at most 13.332 ns from the pin to the synchronizer
     - 10 ns, and at most 40 ns

The resets have no hold check, since the synchronizers sample them at any time. In shift mode both clocks run at 40 ns.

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

Each group's pins lie within the span of its group and never interleave with another's. The AXI4-Lite port, the resets, ``scan_en``, ``test_mode`` and the top level's own scan chains are on Metal3 at the west edge. The clocks and each partition's scan pins are on Metal4 at the north edge, the scan pins above their partition.

Routing over the block
----------------------

The block uses every metal layer. Its signals run on Metal1 to Metal5, and its grid on Metal1, Metal5, TopMetal1 and TopMetal2, so the chip routes nothing over it on Metal1 to TopMetal1. On TopMetal2 the block's straps leave 21.2 um between each other, and a chip wire there must keep 2.0 um from them, and 5.0 um where either line is wider than 5 um and the two run side by side for more than 50 um (the kit's TM2.bR). The block's own TopMetal2 keeps that rule (run W1), and a chip wire over the block is the chip's to check.

Inside the block the top level routes nothing over a partition on Metal1 to TopMetal1, which the partition's abstract closes over its whole outline of 1,002.72 x 1,323.00 um (run F1). Only the top level's TopMetal2 straps cross the partitions and join their TopMetal1 supply pins. Top-level signals and repeaters use the south strip and the three channels of 39.84 um between the partitions (run R3).

Scan
----

``scan_en`` selects shift in every scan flop and enables every clock gate, and ``test_mode`` holds all synchronized resets inactive. For shift both are held at 1 and both clocks run at 25 MHz in one phase (interface specification, section Test). The block has 20 chains:

.. list-table::
   :header-rows: 1

   * - Ports
     - Chains
     - Shift clock
     - Flops a chain
   * - ``scan_in[4N+3:4N]``, ``scan_out[4N+3:4N]``
     - the four chains of engine N, N = 0 to 3
     - ``clk_core``
     - 768, 769, 769, 769
   * - ``scan_in[18:16]``, ``scan_out[18:16]``
     - the top level's three ``clk_core`` chains
     - ``clk_core``
     - 1,818 each
   * - ``scan_in[19]``, ``scan_out[19]``
     - the top level's ``cfg_clk`` chain
     - ``cfg_clk``
     - 298

The chains are those that run R3's layout stitched, and the scan shift through all of them passed on its final netlists (run W1). The longest chain takes 1,818 shift cycles, 72.7 us at 25 MHz.

Hand-off views
--------------

Both levels are delivered as the views below, which ``make handoff`` writes into ``build/handoff/roif/`` and ``build/handoff/sector_engine/`` from each level's final routed database (``build/LEVEL/8_final.odb``). ``LEVEL`` stands for ``roif`` or ``sector_engine``. The top's views stand alone. Its stream holds the partitions' layout, and its netlist, constraints and parasitics name each partition only as the cell ``sector_engine``, whose abstract and timing models are the partition's own views.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Corner or mode
   * - layout stream
     - ``LEVEL.gds``
     - the finish stage's stream (``flow/finish.tcl``, KLayout), copied; the top's has the partition's stream merged in
     - none
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: the top's in ``flow/handoff.tcl``, the partition's in ``flow/views.tcl``
     - none
   * - timing model
     - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``, ``LEVEL_fast_1p32V_m40C.lib``
     - ``write_timing_model``, one session a corner, from the functional constraints without ``set_driving_cell``: the top's in ``flow/handoff.tcl``, the partition's in ``flow/views.tcl``
     - its corner
   * - netlist for timing
     - ``LEVEL.v``
     - ``write_verilog`` without the fill cells, ``flow/handoff.tcl``
     - none
   * - netlist for LVS
     - ``LEVEL_pg.v``
     - ``write_verilog -include_pwr_gnd``, all cells, from the final DEF (``build/LEVEL/8_final.def``), ``flow/handoff.tcl``
     - none
   * - parasitics
     - ``LEVEL_slow_1p08V_125C.spef``, ``LEVEL_typ_1p20V_25C.spef``, ``LEVEL_fast_1p32V_m40C.spef``
     - the finish stage's own extraction corners (``build/LEVEL/8_final.CORNER.spef``, ``flow/extraction.tcl``), copied by ``flow/handoff.tcl``
     - slow: maximum extraction corner; typical: nominal; fast: minimum extraction corner
   * - constraints
     - ``LEVEL_MODE_CORNER.sdc`` for the modes ``func`` and ``shift`` at the three corners, for example ``sector_engine_func_slow_1p08V_125C.sdc``
     - ``write_sdc``, one session a corner on that corner's parasitics, ``flow/handoff.tcl``
     - its mode and corner

The sign-off command's LVS extracts the stream with Magic and compares it with the final DEF as read over the platform's technology and cell LEF, the SRAM's LEF and, at the top, the partition's abstract: every pin of every cell, fill and antenna cells and supplies included, and every port. The netlist for LVS is written from that same read. ``make handoff`` then reads the netlist back and holds it to the DEF port by port and pin by pin, and fails on any difference. On run R5's final databases it matched in 79,459 cells, 144 ports and 280,089 pins (partition) and 84,664 cells, 363 ports and 285,720 pins (top) (record H3's build). The top's netlist names each partition as the cell ``sector_engine``, which the top's LVS takes as a black box checked at its edge, since the partition's own LVS covers its contents.

The sign-off timing reads the slow corner with the maximum extraction corner, the fast corner with the minimum and the typical corner with the nominal one, at 1.12, 0.88 and 1.0 times the nominal capacitance with the resistance unchanged. Its parasitics state that scale in their unit line (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). The hand-off files are one nominal extraction, and the slow and fast files differ from it in that line alone, so a reader that ignores the unit's factor gets the nominal parasitics at every corner.

The constraints contain every value and need no other file. Each port budget counts from the clock arrival at one register, named with ``-reference_pin``: the register that a timing session of that corner alone picks nearest the mean arrival of the level's registers, with the corner's parasitics read before the constraints, as the sign-off timing reads them. Each corner therefore has its own file. OpenSTA keeps one reference register a port, so one file with the slow corner's register on the maximum budgets and the fast corner's on the minimum budgets would count both from one of them. The committed constraints find the register in each session, through the sign-off command's helper. Case analysis holds ``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``. The set-up of the long-life grade (derates and limits) is written into both files.

The partition's timing models are the views that the top was built and timed with. Like the top's, each is characterized on its corner's own parasitics, read before the constraints.

``make readback`` reads the views of each level in fresh OpenSTA sessions and checks them against the final database and the flow's own timing report, as runs H1, H2 and H3 record. It holds the worst slack at registers and macros to the flow's within 5 ps. At output ports OpenSTA reads more slack than the layout tool's timer, which counts an output budget from the reference register's early arrival for setup and its late one for hold; the read-back holds that difference between -5 ps and the reference register's clock spread (run H3). Read from the hand-off views of run R5's databases with each corner's own parasitics and constraints, the functional mode gives these figures (run H3):

.. list-table:: Worst slack read back (ns), at registers and macros and, in brackets, at output ports
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``sector_engine``
     - +0.136 (+0.807)
     - +0.229 (+0.628)
     - +2.157 (+2.305)
     - +0.048 (+0.216)
   * - ``roif``, partitions by their models
     - +0.107 (+0.839)
     - +0.258 (+0.910)
     - +2.086 (+2.452)
     - +0.067 (+0.333)

The partition's models agree with its netlist on its own parasitics within 23 ps on setup and 47 ps on hold at every port and corner (run H3), against a tolerance of 50 ps.

The pin order of each level (``doc/handoff/pin_order_roif.rst``, ``doc/handoff/pin_order_sector_engine.rst``), the trunk report excerpt of each level (``doc/handoff/trunk_*.rst``) and the long-life set-up (``doc/handoff/longlife.rst``) are generated from the same build by ``make handoff-docs``. The floorplan check holds the top's south edge to the hit merger's frozen order on the placed and on the routed layout.

Release 1.2
-----------

Release 1.2 adds the per-frame ROI limit (interface specification, section ROI limit) as a functional ECO on the top of release 1.1. The block's outline, pins, pin order, ports, supplies and partition views do not change, so a chip built around release 1.1 takes release 1.2's top views in place of release 1.1's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - ``ROI_LIMIT`` (0x02C)
     - read and write, reset 0; ``[11:0]`` most triplet records of a frame, 0 for no limit. A configuration register: written only while stopped and drained, in effect from the next RUN.
   * - trailer bit 27
     - set when the frame discarded at least one record; the count ``[19:0]`` is then the limit
   * - ``ROI_DISCARDED`` (0x05C)
     - read; records discarded by the limit, 32 bits, wrapping, cleared by ``rst_core_n``
   * - ``ID[15:8]``
     - 2 (1 in release 1.1)

Software that never writes ``ROI_LIMIT`` sees release 1.1's frames exactly. The pixel data filter's ROI buffer sets the limit: with L records a frame at most, a frame is L + 2 words with its trigger record and trailer.

The figures above are release 1.1's. On release 1.2's top the mean clock insertion without derates is 2.914 ns at the slow corner and 1.250 ns at the fast corner, ``cfg_clk`` may arrive between 0.181 ns ahead of and 0.199 ns behind ``clk_core`` at the pins, and the block's static drop at the default activity is 0.516% on VDD and 0.460% on VSS, 0.418% and 0.321% at the workload's (run X1).

``make handoff-eco`` writes release 1.2's views into ``build/handoff_eco/``: the top's from the ECO's final database (``build/eco/8_final.odb``), in the same files and by the same steps as release 1.1's, and the partition's, which are release 1.1's. The pin order page of the ECO's top equals ``doc/handoff/pin_order_roif.rst``, which ``make handoff-eco`` checks.

Release 1.3
-----------

Release 1.3 is a new implementation of release 1.2's function with less power at the workload (power plan), in release 1.2's outline and pins: the ports, pin shapes, pin order, die and core, supplies and registers are release 1.2's, and the pin order pages are unchanged. A chip built around release 1.2 takes release 1.3's views in place of release 1.2's, with the clock figures below.

.. list-table:: Power at the bench's workload, sign-off command's count, mW (runs R6 and W6)
   :header-rows: 1

   * - Group
     - Partition
     - Top's own cells
   * - clock tree buffers and pads
     - 4.96
     - 8.51
   * - gate copies
     - 2.16
     - 4.45
   * - registers
     - 8.30
     - 3.66
   * - logic and repair buffers
     - 6.96
     - 0.47
   * - SRAMs
     - 4.39
     - 0.27
   * - total
     - 26.77
     - 17.36

The block with its four partitions takes 124.26 mW at the workload, against 151.40 mW for release 1.2 (record W6; the groups above come from the build before the partition's scan-out drivers were strengthened).

The mean clock insertion from the ``clk_core`` pin without derates is 2.936 ns at the slow corner and 1.208 ns at the fast corner (release 1.2: 2.914 and 1.250 ns). ``cfg_clk`` may arrive between 0.176 ns ahead of and 0.163 ns behind ``clk_core`` at the pins, set by hold at the fast corner; release 1.2 allowed 0.181 ns ahead and 0.199 ns behind, so the chip's tree must hold ``cfg_clk`` within 0.163 ns behind ``clk_core``. The static drop of the block in total is 0.598% on VDD and 0.542% on VSS at the default activity, 0.308% and 0.260% at the workload's (run R6).

``make lp-handoff`` writes release 1.3's views into ``build/lp/tree/build/handoff/`` from release 1.3's own databases, in the same files and by the same steps as release 1.1's, and holds both pin order pages to ``doc/handoff``. The trunk report pages of release 1.3 stand in ``doc/handoff/lp``.

Release 1.4
-----------

Release 1.4 is the 165 MHz grade of release 1.3, in release 1.3's outline and pins (speed plan). ``clk_core`` runs at 6.060 ns and ``cfg_clk``, still divided by two from ``clk_core``'s source, at 12.120 ns. The port budgets are release 1.3's in ns: 2.7 ns for the hit streams, 3.0 ns for the trigger, 2.7 ns for the ROI output and 6.7 ns each way for AXI4-Lite, counted from the mean clock arrival at the registers. The ports, pin shapes, pin order, die and core are release 1.3's, held by the top's ``[frozen]`` table, and the function is release 1.3's: a chip that uses the grade changes its clocks and the figures below, and keeps its floorplan and the neighbours' pins.

The figures of run R8 (``make g165-checks``' clock insertion and drop checks, flat over the block with its partitions):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
   * - mean clock insertion from the ``clk_core`` pin, no derates, slow / fast
     - 3.047 / 1.305 ns
     - 2.936 / 1.208 ns
   * - ``cfg_clk`` at its pin against ``clk_core``, set by hold at the fast corner
     - 0.203 ns ahead to 0.154 ns behind
     - 0.176 ns ahead to 0.163 ns behind
   * - SRAM clock pins against the flip-flops' mean, flat at the slow corner
     - 0.87 to 1.09 ns ahead
     - about 0.5 ns ahead
   * - static drop in total, VDD / VSS, default activity
     - 0.842% / 0.915%
     - 0.598% / 0.542%
   * - static drop in total, VDD / VSS, workload's activity at 6.060 ns
     - 0.440% / 0.335%
     - 0.308% / 0.260%

The chip's tree must hold ``cfg_clk`` within 0.203 ns ahead of ``clk_core`` at the pins (release 1.3: 0.176 ns) and 0.154 ns behind (release 1.3: 0.163 ns), so a tree built for release 1.3's window must be checked against the narrower side behind. The partition's clock pin now takes 2.01 ns to the mean of its registers at the slow corner (release 1.3: 1.42 ns), since its registers' tree starts five buffers below the root so that its banks can lead their read registers; the top's own tree follows, and the block's insertion grows by 0.1 ns.

.. list-table:: Partition power at the bench's workload at 6.060 ns, sign-off command's groups, mW (record W7)
   :header-rows: 1

   * - Group
     - Partition
   * - clock network
     - 6.99
   * - registers
     - 7.72
   * - logic
     - 8.16
   * - SRAMs
     - 4.83
   * - total
     - 27.70

The block with its four partitions takes 130.47 mW at the workload at 6.060 ns, against 124.26 mW for release 1.3 at 6.666 ns and a goal of 151.4 mW (record W7).

``make g165-handoff`` writes release 1.4's views into ``build/g165/tree/build/handoff/`` from its own databases and holds both pin order pages to ``doc/handoff``. The partition's timing models carry an early clock-to-output arc shortened for the block's own clock derate: a timer applies the data path's early derate (0.950) to a model's arcs, where the block's clock path inside takes 0.912, so each early arc is shortened by that difference on the block's latest clock arrival (0.086 ns at the slow corner, 0.038 ns at the fast). The models' early clock-to-output arrivals then lie 0.012 to 0.025 ns below the netlist's on its own parasitics at every corner, and their late arcs are as written. The read-back of the views passes at both levels (run R8).

Releases 1.3.1 and 1.4.1
------------------------

Releases 1.3.1 and 1.4.1 mend three run-control defects of releases 1.3 and 1.4 (release note, section Releases 1.3.1 and 1.4.1). The ports, pin shapes, pin order, die and core, supplies, register map and the partitions' views are those of each grade's release, and the pin order pages are unchanged. A chip built around release 1.3 or 1.4 takes the new top's views in place of the old, with the clock window below. Software sees these changes:

- ``ROI_LIMIT`` holds for every frame after a RUN, also when a ``rst_cfg_n`` reset follows the RUN's write, so a frame stays within the L + 2 words of the pixel data filter's ROI buffer (section Release 1.2).
- A STOP to a stopped, drained block changes nothing: STATUS stays at 0x2, and a configuration write or a RUN right after it is accepted.
- Hits that a stream took behind its held marker before a STOP are copied to the neighbour engines by the configuration loaded at the next RUN.

The figures of run R9 (the grades' clock insertion and drop checks, flat over the block with its partitions):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3.1
     - 1.4.1
   * - mean clock insertion from the ``clk_core`` pin, no derates, slow / fast
     - 2.831 / 1.192 ns
     - 3.316 / 1.423 ns
   * - ``cfg_clk`` at its pin against ``clk_core``, set by hold at the fast corner
     - 0.168 ns ahead to 0.159 ns behind
     - 0.201 ns ahead to 0.201 ns behind
   * - static drop in total, VDD / VSS, default activity
     - 0.762% / 0.636%
     - 1.151% / 1.132%
   * - static drop in total, VDD / VSS, workload's activity
     - 0.311% / 0.263%
     - 0.449% / 0.307%
   * - power at the bench's workload, block with its partitions (record W9)
     - 124.20 mW
     - 130.00 mW

Release 1.3.1's window is narrower than release 1.3's (0.176 ns ahead, 0.163 ns behind), so a chip's tree built for release 1.3 must hold ``cfg_clk`` within the new figures. Release 1.4.1's is narrower ahead than release 1.4's by 2 ps (0.203 ns) and wider behind (0.154 ns). ``make lp-handoff`` and ``make g165-handoff`` write the views of releases 1.3.1 and 1.4.1 into ``build/lp/tree/build/handoff/`` and ``build/g165/tree/build/handoff/``.

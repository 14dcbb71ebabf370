Pisanite-ROIF plan
==================

Pisanite-ROIF is the slow-pion region-of-interest finder of one 45-degree concentrator of the pixel vertex detector. Pions of low momentum curl up before the outer tracker. The block finds them as triplets of inner, middle and outer hits that lie on a circle through the beam spot and on a line in r-z, and sends each found triplet to the pixel data filter as a region of interest. It is closed in IHP SG13G2 at 150 MHz under the long-life set-up. The ports and registers are given in the interface page.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Content
   * - top
     - ``roif``
     - ``axi_regs``, ``cfg_sync``, four ``hit_ingress``, four ``engine_feed``, ``trig_fifo``, ``event_align``, four ``roi_bank`` (one SRAM each), ``collector``, reset synchronizers
   * - partition
     - ``sector_engine``
     - ``hit_banks`` (six SRAMs), ``engine_ctrl``, ``pair_gen``, ``pair_coeff``, ``outer_bcast``, LANES ``test_lane``, ``match_arb``

The partition is hardened once and placed four times, as ``u_engine0`` (west) to ``u_engine3``. It is instantiated without a parameter override, and LANES is set in ``roif_pkg``. SRAMs, clock gates and reset synchronizers stand behind the wrappers ``sram_256x32``, ``clock_gate`` and ``reset_sync``. Every registered boundary uses ``skid_buffer`` on the receiving side.

Function
--------

Hits are 10-bit two's complement coordinates. For the inner hit (x1, y1, z1), the middle hit (x2, y2, z2) and the outer hit (x3, y3, z3) the circle through the three hits and the origin exists when the determinant of the rows (x, y, x^2 + y^2) is zero. Its expansion along the outer row gives three coefficients that depend on the pair alone, so a pair is loaded once into a lane and tested against every outer hit of the event.

The widths are set from the tolerance that the search needs. Products at full width would give a 43-bit determinant. The coefficients are truncated to 18 bits, which leaves the error of each product term below 2^22 at full scale against terms of up to 2^39, far below any useful circle tolerance. The operations below are exact, and the reference model performs them bit for bit. ``>>>`` is an arithmetic shift right (rounding toward minus infinity) and ``>>`` a logical one.

.. list-table:: Pair coefficients
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - r1sq, r2sq, r3sq
     - x^2 + y^2
     - 20 bits unsigned (2^19 at x = y = -512)
   * - C1
     - (y1 r2sq - y2 r1sq) >>> 13
     - 18 bits signed
   * - C2
     - (x2 r1sq - x1 r2sq) >>> 13
     - 18 bits signed
   * - C3
     - (x1 y2 - x2 y1) >>> 3
     - 18 bits signed
   * - zp
     - z1 + (((z2 - z1) k) >>> 8)
     - 16 bits signed, k unsigned 12 bits from ``RADIUS_RATIO``

.. list-table:: Test of a pair against an outer hit
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - r3t
     - r3sq >> 2
     - 18 bits unsigned
   * - D
     - x3 C1 + y3 C2 + ((r3t C3) >>> 8)
     - 30 bits signed
   * - circle match
     - abs(D) <= ``CIRCLE_TOL``
     -
   * - z match
     - abs(z3 - zp) <= ``Z_TOL``
     - 17-bit difference

A triplet is reported when both match and the inner hit is owned. D is the full determinant divided by 2^13 to within the truncation error.

Search
------

Each engine holds an event in one set of three layer banks (inner, middle, outer) while the other set fills with the next event. Every inner hit is paired with every middle hit, pair q = i n_middle + j for inner index i and middle index j in bank order. A pass loads pairs q = p LANES to p LANES + LANES - 1 into lanes 0 to LANES - 1 and streams every outer hit of the event past them, one per cycle. An event takes ceil(n_inner n_middle / LANES) passes. Lanes left without a pair in the last pass test nothing. An event with no pair or no outer hit takes no pass and gives only its end record.

The pair registers of a lane are double-buffered: the next pass loads the shadow copy while the current pass runs on the active one. A lane reads its active pair only in the stage where the outer hit enters, and the swap happens at that stage, so a test in flight keeps its pass. The inner and middle banks change over as soon as the last pass of an event is loaded, and the outer bank at the pass boundary, so the next event's first pass follows the last pass of the current event without a gap.

The inner hit of each lane of a pass is kept in a pass table of four slots, written when the pair is loaded and freed when every match of that pass has been turned into a record. The records therefore carry the hit of their own event, also after the banks have changed over and while backpressure holds matches in the match queue.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - clock and the top level's synchronized reset
   * - ``hit_data[31:0]``, ``hit_owned``, ``hit_last``, ``hit_drop``, ``hit_valid``
     - in
     - merged hit stream; on a marker (``hit_last``) the data is unused and ``hit_drop`` discards the event
   * - ``hit_ready``
     - out
     - registered ready
   * - ``trip_data[29:0]``, ``trip_last``, ``trip_valid``
     - out
     - triplet records (inner x, y, z) and one end record per kept event
   * - ``trip_ready``
     - in
     - the output register loads when it is high or when the register is empty
   * - ``cfg_circle_tol[29:0]``, ``cfg_z_tol[15:0]``, ``cfg_radius_ratio[11:0]``
     - in
     - configuration, static while running
   * - ``stat_overflow``
     - out
     - one-cycle pulse for each hit dropped at a full layer bank
   * - ``stat_idle``
     - out
     - no event being searched or waiting for a search, match queue empty
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - scan

The end record has ``trip_last`` high, bit 29 set when a layer bank overflowed in the event, bits ``[28:20]`` at zero, and bits ``[19:0]`` holding the event's triplet count (saturating at 1,048,575). The top level reads only bit 29 and bits ``[19:0]``, which it merges into the trailer's flag of the engine and its count. A dropped event gives no end record.

Floorplan
---------

North is up. Every wide interface enters on the south edge in the hit merger's order, so the top level's logic lies in a strip along the south edge, and the four partitions stand in a row above it, engine 0 at the west. The floorplan scripts size both levels from the synthesized netlist, so the outline follows the design.

.. list-table:: Sizes (run P2 of the run table)
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - partition core width
     - 983.52 um
     - two SRAM columns of 416.64 um and a spine of 150.24 um
   * - partition core height
     - 1,307.88 um
     - (445,221 um2 of scan cells x 1.12 + 296,931 um2 of SRAM) / 0.62 / 983.52 um, on the row grid
   * - partition utilization
     - 62% at the routed database
     - cells without fill plus SRAMs over the core; 12% growth covers the tree and the hold buffers
   * - strip height
     - 302.40 um
     - (529,309 um2 of cells x 1.18 + four SRAMs) / 0.66 over the core width, at least an SRAM and 100 um of logic
   * - channel between partitions
     - 39.84 um
     - within the 40 um allowed, wires and repeaters only
   * - top core
     - 4,150.56 x 1,640.52 um
     - a west band of 20.16 um, four partitions and three channels; the strip, a partition and a north band of 15.12 um
   * - die
     - 4,169.76 x 1,655.64 um, 6.904 mm2
     - core and margins of 9.60 and 7.56 um; 2.52 to 1

Inside a partition the six SRAMs stand in two columns at the north end, never rotated. The inner banks (R0, pins south) form row 1 at the north edge, the middle banks (MX, pins north) face them across a channel of 98 um that holds the bank control and ``pair_gen``, and the outer banks (R0, pins south) lie back to back under the middle banks and face the lanes. The read registers of each bank are held in a band of 15 um along its pin edge, since the read leaves almost no time for wire. ``outer_bcast`` and ``pair_coeff`` sit under the outer banks, the lanes below them, and ``match_arb`` and the input registers by the south pins. Soft blockages along the spine edges keep the placer from filling the channel mouths.

The partition's signal pins are on its south edge on Metal4, grouped by interface around ``clk_core`` at the edge centre, and its scan pins on its north edge. At the top, the streams' pins start just east of their partition's ROI bank, the trigger and ROI pins follow at the east end, the AXI port, the resets, ``scan_en``, ``test_mode`` and the top level's own chains are on the west edge, and the clocks at the north edge centre. Each partition's scan pins at the top stand on the north edge above the partition's own pins.

Signals use Metal1 to Metal5. The partition's grid is TopMetal1 straps of 2.2 um at a pitch of 37.8 um over Metal1 rails, with Metal5 straps of 1.6 um at 24 um across each SRAM's Metal4 supply pins, so that about 18% of the Metal5 tracks over a bank go to the grid. The top's grid is TopMetal1 at 25.2 um and TopMetal2 straps of 4 um at 50.4 um, joined to the partitions' TopMetal1 pins. TopMetal2 lines stay below the 5 um width at which the kit's TM2.bR spacing applies.

Clocking
--------

``clk_core`` enters at the north edge centre of the top. Its trunk, from the pin to the inputs of the last buffer level, runs on Metal4 and Metal5 at 0.40 um width and 0.42 um spacing, twice the kit's minimum, at the top and in every partition. A partition's clock pin is at its south edge centre, so its own trunk runs north through the lane area to the SRAM block. The tree builder makes the leaves within fanout 8. Every clock gate is copied until one copy drives at most 6 registers within 60 um, and the copies are placed among them, so that a gate's clock pin leads its registers by the gate's own delay and the gates stay within the 0.7 ns skew budget; six registers keep the register clock pins under the sign-off's 150 ps at the typical corner (at most 133 ps in run R3, where eight had given 152 ps in run R2). The top's tree is built with a skew bound of 0.1 ns, the partition's with 0.3 ns. After routing, the top puts buffers in front of each partition's clock pin until the partition's gates and registers, whose arrivals from its pin the partition's slow-corner view session writes, fall inside the window of the top's own sinks.

``cfg_clk`` enters beside ``clk_core`` and has a tree of its own, whose root is padded until its latency at the registers that cross to ``clk_core`` matches the ``clk_core`` latency there.

The SRAM read takes 5.9 ns of the 6.666 ns period at the slow corner with the aging derate (about 5.2 ns in the kit's slow Liberty, times the late derate of 1.134). Each SRAM's clock pin is therefore taken off the tree while it is built and hung on an earlier tree net afterwards, for an advance of about 0.5 ns on its read registers (0.46 to 0.61 ns across the hierarchy in run R3). The SRAM clock pins are left out of the skew figure and listed with their offsets.

Resets
------

Each reset input enters a two-stage synchronizer of its own clock (``reset_sync``), and every register of the domain is cleared asynchronously from the second stage, whose output changes only just after a clock edge. A domain is therefore in reset for exactly as many edges as its first stage sampled the input low, n below. Each engine puts two stages of its own behind the top level's ``clk_core`` synchronizer. They sample a register output, so the engines' reset is the top level's, two cycles later and exactly as long. The interface specification (section Clocks and resets) gives the minimum length of each reset, 4 cycles of its own clock. It is derived here from what each reset must clear.

``rst_core_n`` needs n of at least 2, for two reasons.

- The engines' outputs. The engines enter reset only after the top level's second edge in reset. With n = 1 the top level's first edge out of reset still takes the engines' outputs from before their reset: a ``stat_overflow`` pulse is then counted into ``HITS_OVERFLOW`` after the counters were cleared, and a ``stat_idle`` of 0 takes STATUS.drained low for some cycles. With n of 2 or more every engine output is at its reset value (``stat_overflow`` 0, ``stat_idle`` 1, ``trip_valid`` 0, ``hit_ready`` 0) by then. Records cannot cross in either case, because each receiver's ready is a register that is low in reset and still low at the first edge after it.
- The command edge detection. A RUN or STOP strobe is a ``cfg_clk`` register that rises at the edge E that serves the write, which with no other transaction open is the first ``cfg_clk`` edge after the later of its address and data handshakes, and is held for one ``cfg_clk`` cycle, so ``clk_core`` samples it at exactly two edges, E+1 and E+2. ``cfg_sync`` acts at the first of them, where the strobe is high and its one-edge-old copy is low. The copy of RUN leaves reset high, so a reset over E+1 alone drops the RUN, and the response at E+2 (below) finds the block stopped and returns SLVERR. The copy of STOP leaves reset low, so such a reset lets the STOP act at E+2 on a block that the reset has stopped already, where it changes nothing. With n of 2 or more, a reset that covers E+1 either covers E too, and the command is refused at E, or covers E+2 as well and cuts the strobe. A reset that starts at E+2 comes after the command acted.

``cfg_clk`` samples the core's in-reset state (STATUS bit 2, and the refusal of RUN and of configuration writes) at every second ``clk_core`` edge. n of 2 gives at least one sample and 4 exactly two. One is enough, since a RUN or a configuration write served in a ``cfg_clk`` cycle that sees the core in reset returns SLVERR, and no ``cfg_clk`` register waits for a second sample. No pipeline needs edges to flush. Every valid flag of the coefficient, broadcast and lane pipelines, of the match queue and of the ROI banks' read path has a reset, and the registers without one carry only data behind those flags. Every receiver in ``clk_core`` clears its ready and every sender its valid at once, so the hit, trigger, ROI and partition ports are closed for the whole reset, and they stay closed until the next RUN. At the end of a reset the engines stay in reset for two cycles after the top level. Nothing reaches them then, since the ports open only after a RUN, which ``cfg_clk`` serves only once it samples the core out of reset and which acts one ``clk_core`` edge later, and an engine's ``hit_ready`` stays low until the edge after its own reset ends.

``rst_cfg_n`` needs n of at least 1. All of ``axi_regs`` (channel receivers, responses, configuration registers and command strobes) clears at once. The reset changes only just after a ``cfg_clk`` edge, which is an even ``clk_core`` edge, so it cuts a strobe either before ``clk_core`` samples it or after both samples, and a command acts once or not at all. A RUN that acts copies every configuration register, ``ROI_LIMIT`` included, into ``cfg_sync`` at that edge, so no ``clk_core`` register depends on ``rst_cfg_n``.

The first stage samples an asynchronous input, so a low pulse of length L is sampled at no fewer than floor((L - a) / T) edges, where T is the clock period and a the first stage's setup and hold window, well under a cycle. n of 2 for ``rst_core_n`` then needs 2 T + a, which any pulse of 3 ``clk_core`` cycles meets, and n of 1 for ``rst_cfg_n`` needs T + a, which 2 ``cfg_clk`` cycles meet. The specified 4 cycles of each clock give n of at least 3, one edge more than ``rst_core_n`` needs and two more than ``rst_cfg_n`` needs, and the testbench applies that length.

A shorter ``rst_core_n`` sampled at one edge resets the block, but may count an overflow from before the reset, lower STATUS.drained for some cycles, and let a RUN in flight act after the reset. One that no edge samples is ignored, or, if the first stage settles low after a metastable sample, acts as a reset of one edge. A ``rst_cfg_n`` shorter than T + a may be missed, and otherwise acts in full.

The write response (``s_axi_bvalid``) rises at the edge E that serves the write, and for a RUN that is taken at E+2, the next ``cfg_clk`` edge. A RUN's response comes from the running state that the strobe set at E+1: OKAY if it is set, SLVERR if not (interface specification, section Run control). That state is a ``clk_core`` register read at a ``cfg_clk`` edge as a timed path between the related clocks, as before, and no new crossing is added. A RUN whose strobe a core reset cuts, or that the reset's end drops, therefore returns SLVERR, and one that acted returns OKAY even if a reset stops the block at E+2 or later. None of this needs a longer reset than above.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Use
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup and hold, with the long-life derates
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - power, static drop, register clock-pin slew
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - hold

The hold corner reads the cells at 1.32 V and -40 C but the SRAM models at -55 C, because -55 C is the only fast view that the kit ships for the SRAM. Hold at the SRAM pins and on their read registers is therefore judged against an SRAM that is colder than the cells around it. No SRAM view at -40 C exists to measure the difference.

The wires of each corner come from one extraction of the routed layout with the extraction rules of the installed flow's platform and each cut layer's resistance from its technology LEF (22 ohm a contact, 20 ohm on Via1 to Via4, 4 and 2.2 ohm on TopVia1 and TopVia2). The typical corner takes it at nominal, the slow corner with the capacitance scaled by 1.12 (maximum RC) and the fast corner by 0.88 (minimum RC), and the resistance is not scaled. This is how the sign-off command makes its corners for this kit (``signoff help timing``, corners and parasitics, and the note of its corners check that the platform's rules are nominal only). Each file states its scale in its unit line (``*C_UNIT 1.12 PF``), and every session that reads one checks that line against its corner (``flow/extraction.tcl``).

Every timing session after routing reads its own corner's file, and reads it before the constraints, as the sign-off timing does, since the port budgets count from a register picked with the wires in place: the repair after routing and the ECO (slow and fast), the final reports, the partition's timing models (one session a corner), the flat timing, skew, clock insertion and clock-slew checks, and the hand-off views and their read-back.

Before routing there are no extracted wires. Placement and the tree's repairs time the slow corner alone, with the platform's fitted wire values and their capacitance scaled by the slow corner's 1.12, so that setup is repaired against the corner that signs it off. Hold at the fast corner is first repaired after routing, on the fast corner's extraction, because the estimates of short wires are too coarse for hold.

The flow and the sign-off timing differ in two places that are kept on purpose. The layout tool's extraction reads 3.5% more capacitance on the partition and 4.6% more at the top than the sign-off command's, with the same rules and cuts, so setup is closed on the more pessimistic figure and hold gets a margin (run R5). The flow reads the kit's cell Liberty (revision 0.1.4), while the sign-off timing reads the copy in the installed flow's platform (revision 0.1.3), which is up to 0.18 ns faster on the partition's worst path and gives 0.02 to 0.03 ns more hold, so every flow figure is the more pessimistic one (run R5).

Long-life set-up
----------------

A Tcl script run by make before synthesis reads the kit's technology LEF and Liberty and writes the files that the constraints source and the layout reads: a late cell derate of 1.134 (5% on-chip variation and 8% aging), an early data cell derate of 0.95, an early clock cell derate of 0.912 (5% and 4%), net derates of 1.05 and 0.95, a maximum transition of 1.0 ns on data and 0.5 ns on clock paths, a maximum fanout of 8 (the kit's, below 16), and the trunk rule from twice the Metal4 and Metal5 minimum width and spacing. It only tightens the kit's values.

The set-up reads the kit's own technology LEF, because the long-life set-up is derived from the installed kit, so that the trunk rule follows the kit's rules and the kit's decks still apply. The layout, its extraction and the project's layout checks read the technology and cell LEF and the extraction rules of the installed flow's platform for this kit instead, because the sign-off command reads the layout with that LEF, whose generated via rules are named apart from the kit's (run E1), and the extraction rules are written for its layer stack. The two technology LEFs are held to the same rules on every layer that the trunk and the grids use (``make check-lef``). They differ in four places, none of which reaches the trunk or the grids: the TopMetal1 track pitch, on which nothing is routed, the kit's TopMetal2 wide-line spacing, which the platform's copy lacks and the project measures on the GDS, and the enclosures of the generated TopVia1 and TopVia2 arrays, which passed the kit's DRC deck on both levels (run L1).

Test
----

Every flop is swapped for its scan twin after the floorplan, and the chains are stitched by location after the first global placement, by clock domain: four ``clk_core`` chains in each partition, three ``clk_core`` chains and one ``cfg_clk`` chain at the top. No chain ends on the first stage of a synchronizer. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``. In shift mode both clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are held at 1, and ``test_mode`` holds both synchronized resets inactive.

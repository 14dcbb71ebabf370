R4: trunk compliance and the F1 netlist
=======================================

Run R3 left two pieces of the partition's ``clk_core`` trunk at the default width of 0.20 um. Both were read from the routed database (the net's wire, the DEF and the shapes within 1.5 um):

- On the bank feeder ``u_banks_g_set__1___g_bank__0___u_sram_u_macro_feeder5430`` a Metal5 wire of the rule drops to Metal4 through a Via4 at (986.40, 1096.62), 0.42 um above the edge of bank ``g_set[1].g_bank[1]``, where the bank's Metal4 ``VDD!`` pin ends. The router kept the rule's Metal4 wire exactly 0.42 um from that pin end, but the via's Metal4 pad reaches 0.14 um beyond the wire's end and stands 0.28 um from the pin, and the router joined via and wire by a 0.20 um path of the default width (a TAPER path in the DEF), 0.32 um from the pin. Both wires at the junction carry the rule and lie on the rule's layers. The piece is 27 um from the nearest pin of the net, so it is no stub.
- On the leaf net ``clknet_leaf_29_clk_core`` a Via4 at (398.40, 567.84) joins two wires of the rule, and the Metal5 wire starts 0.075 um off the via's centre. The router drew that 0.075 um as a default-width path, which lies wholly inside the Metal5 wire's own 0.40 um metal: the metal there is of the rule's width, its path is not. The net's nearest pin by its wire is beyond the Metal4 wire, so this is no stub either.

So the router tapers a trunk net in two ways: where a via at a wire's end would sit inside the rule's spacing of a fixed shape, and where it joins a via and a wire of the rule that do not share a point. Trials on R3's global route, each detailed-routed and read by the trunk report:

.. list-table::
   :header-rows: 1

   * - Trial
     - Runs that break the rule
     - Kept
   * - E0, R3's route again
     - 2, 0.3 um (R3's two)
     - reference: the router repeats itself
   * - E1, the trunk nets routed first
     - 2, 0.3 um, the same pieces
     - no: the pieces do not come from other nets
   * - E2, the rule's spacing raised by the via pad's 0.14 um for routing
     - 3, 0.4 um; the feeder's piece stays
     - no
   * - E3, raised by 0.21 um
     - 20, 14.6 um, at the grid's via stacks
     - no

The fix (commit e83cc25) deals with each kind at its cause, for every trunk net at both levels. Before global routing, keep-outs of the rule's spacing (0.42 um) stand on the trunk layers beyond every bank edge where a supply pin or an obstruction of the bank ends on those layers (1,764 in the partition, 1,176 at the top), so no trunk via lands within the rule's spacing of such an end; a new stage ``7_4_trunk`` removes them after the last routing pass. The same stage puts the rule on each tapered path of a trunk net that lies wholly inside the rule's metal of the same net, with no extension, so that the metal stays exactly as it was; tapers that are not so covered stay as drawn and the trunk report judges them. The router's own rule check then runs on the result (0 violations at both levels). The partition had one such path widened, the top three.

The RTL change for review finding F1 (commit b496fd9, the RUN response) changed only the top's netlist (23,281 cells, from 23,356). With it the top's ``roi_data`` outputs missed hold by up to 13 ps in the flat timing and by 0 ps in the top's fast-corner report, while the repair stage, which loads both corners, read +0.074 ns. The port budgets count from a reference register that the sign-off helper picks by the worst gap over the loaded corners, so the two-corner session times the outputs against another register than a one-corner session. A global hold margin of 0.1 ns cured the outputs but left the top's setup at +0.018 ns and was not kept; the repair now asks the outputs alone for 0.1 ns more hold (commit 2fa7503).

Run R4 (commit 2fa7503, ``make route gate layout-checks FLAT_SCOPE=hierarchy check-routed``, 8 threads; both levels from synthesis in 1 minute 38 seconds):

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (0a3f78c)
     - R4 (2fa7503)
   * - partition setup, slow / typical / fast (ns)
     - +0.230 / +1.681 / +2.180
     - +0.213 / +1.676 / +2.180
   * - partition hold, slow / typical / fast (ns)
     - +0.187 / +0.109 / +0.046
     - +0.187 / +0.109 / +0.047
   * - top setup, slow / typical / fast (ns)
     - +0.102 / +1.363 / +2.058
     - +0.332 / +1.474 / +2.197
   * - top hold, slow / typical / fast (ns)
     - +0.257 / +0.129 / +0.072
     - +0.231 / +0.113 / +0.051
   * - flat setup, slow / hold, fast (ns)
     - +0.080 / +0.037
     - +0.213 / +0.050
   * - skew across the hierarchy (ns)
     - 0.550 (flip-flops alone 0.350)
     - 0.649 (flip-flops alone 0.347)
   * - worst clock-tree pin slew, slow (ns), partition / top
     - 0.243 / 0.329
     - 0.248 / 0.220
   * - trunk runs that break the rule, partition / top
     - 2, 0.3 um / 0
     - 0 / 0
   * - static drop, VDD / VSS with the partition's, default activity
     - 0.546% / 0.509%
     - 0.551% / 0.485%
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - utilization, channels
     - 62.5%, 39.84 um
     - 62.5%, 39.84 um

The trunk fix alone (commit e83cc25, on R3's netlists) cost the partition 0.017 ns of setup and raised the skew across the hierarchy from 0.550 to 0.644 ns, since the partition's rerouted tree moved its arrivals against the top's window; the skew keeps 0.051 ns to its limit of 0.7 ns. The top's setup gain came with the new top netlist. The trunk reports:

.. code-block:: text

   trunk sector_engine: trunk wire: 26639.3 um (Metal2 59.1, Metal3 20.5, Metal4 12659.1, Metal5 13900.6), 26390.1 um within the rule
   trunk sector_engine: pin stubs: 612, 249.2 um
   trunk sector_engine: runs that break the rule: 0, 0.0 um
   PASS trunk sector_engine
   trunk roif: pin stubs: 1382, 642.6 um
   trunk roif: runs that break the rule: 0, 0.0 um
   PASS trunk roif

Congestion
----------

The partition's global route (stage ``7_1_groute``) leaves 78 gcells over capacity by one or two tracks, all in the spine between the bank columns, where the broadcast words and the coefficient unit cross (picture ``doc/images/sector_engine_congestion.png``, congested gcells in red over the placed cells). Detailed routing clears them with no violation. The router's figures:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           83238         33141           39.81%             0 /  2 / 61
   Metal3          157038         51281           32.66%             1 /  0 /  2
   Metal4          206425         68743           33.30%             0 /  1 / 18
   Metal5          314389         57277           18.22%             1 /  0 /  3
   Total           761090        210442           27.65%             2 /  3 / 84
   Tightest area (518.4, 1022.4) (547.2, 1051.2) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.

The top's global route leaves 11 gcells over capacity (total 32.53% usage).

Margins
-------

The three worst paths of each level, from the final reports at the slow corner (setup) and the fast corner (hold), and of the flat timing across the hierarchy:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Path
     - Slack (ns)
     - What dominates
     - What would be tried next
   * - partition, setup
     - ``u_pair_coeff.square_y2[1]`` to ``load_c1[11]``, ``load_c1[14]``
     - +0.213, +0.218
     - 34 cells of the coefficient sum, and the capturing register's clock 0.403 ns earlier than the launching one's (1.126 against 1.529 ns)
     - a later leaf for the ``load_c1`` registers, or the sum split over two cycles
   * - partition, setup
     - ``u_bcast.g_copy[4].bcast_copy_z[1]`` to ``g_lane[4].u_lane.part_z_ok``
     - +0.230
     - the lane's z test, logic of about 0.25 ns a stage behind an eight-load buffer
     - sizing of the lane's z comparison
   * - partition, hold
     - ``hit_drop`` to ``u_hit_skid.entry[1][0]``, ``entry[0][0]``; ``hit_last`` to ``entry[1][1]``
     - +0.047, +0.048, +0.051
     - the port's zero minimum budget against a skid register clocked 0.149 ns after the reference register
     - a hold margin at the partition's inputs
   * - top, setup
     - ``hit1_valid`` to ``u_ingress1.u_pin.entry[0][7]``, ``entry[1][5]``; ``hit2_valid`` to ``u_ingress2.u_pin.entry[1][4]``
     - +0.332, +0.361, +0.369
     - the port's 2.7 ns budget and 1.36 ns of hold delay cells on the valid input, whose receivers are clocked 0.59 ns before the reference register
     - the receivers' leaf nearer the reference arrival, which frees the delay cells
   * - top, hold
     - ``s_axi_wdata[27]`` to ``u_regs.u_w.entry[0][27]``, ``entry[1][27]``; ``s_axi_wdata[26]`` to ``entry[1][26]``
     - +0.051, +0.056, +0.060
     - the port's zero minimum budget against a register clocked 0.255 ns after the reference, two hold buffers
     - a hold margin at the AXI inputs
   * - flat, setup
     - the partition's ``square_y2[1]`` to ``load_c1[11]`` in engines 0 to 2
     - +0.213 each
     - as in the partition
     - as in the partition
   * - flat, hold
     - ``hit3_data[24]`` to ``u_ingress3.u_pin.entry[1][24]``, ``entry[0][24]``; ``u_engine3/g_lane[0].u_lane.shadow_owned`` to ``active_owned``
     - +0.050, +0.055, +0.060
     - the ports' zero minimum budget; inside the partition a direct register pair with 0.295 ns of clock skew
     - a hold margin at the inputs; the pair's leaves closer together

The sign-off command's whole runs of R4 stand in runs/w2_whole_signoff.rst.

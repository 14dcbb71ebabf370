R5: closure on each corner's own extraction
===========================================

Up to run R4 the flow timed every corner after routing on one nominal extraction, made with the set-up's cut resistance of 2 ohm: the repair after routing, the ECO, the final reports and the partition's timing models. The specification takes setup at the slow corner with maximum RC and hold at the fast corner with minimum RC. The sign-off command's parasitics of run W2 (``build/signoff/LEVEL/parasitics/``) are one extraction with the same rules, each cut at the technology LEF's resistance (20 ohm on Via1 to Via4), written three times with the capacitance scaled 1.12, 1.0 and 0.88 in the unit line, and its corners check notes that the platform's rules are nominal only. The flow now makes its corners the same way (``flow/extraction.tcl``, plan, section Corners), and every timing session after routing reads its own corner's file before the constraints.

Where the difference came from
------------------------------

Record H1 found that the hand-off views, read back with each corner's own parasitics, kept +0.062 ns of setup in the partition and +0.221 ns at the top at the slow corner, where the sign-off command reported +0.249 and +0.365 ns (run W2). Each factor was changed alone in OpenSTA sessions of the layout tool on run R4's final databases (``/var/cache``, scratch scripts, not committed), reading the parasitics before the constraints unless stated:

.. list-table::
   :header-rows: 1

   * - Session (R4, slow corner, worst setup in ns)
     - Partition
     - Top
   * - flow's own report: kit Liberty, layout's extraction with 2 ohm cuts, nominal, constraints first
     - +0.213
     - +0.332
   * - the same, parasitics first
     - +0.213
     - +0.308
   * - capacitance x1.12 (the hand-off's slow file, read-back of H1)
     - +0.061
     - +0.221
   * - cuts at the LEF's 20 ohm (the new definition)
     - +0.046
     - +0.163
   * - the sign-off command's own extraction in place of the layout's
     - +0.068
     - +0.287
   * - the platform's cell Liberty in place of the kit's (the sign-off session)
     - +0.248
     - +0.364

The last line reproduces the sign-off command's figures (+0.249 and +0.365 ns). The gap of H1 (+0.062 against +0.249 ns in the partition) therefore has two parts: 0.007 ns from the extraction (the layout tool's against the sign-off command's) and 0.181 ns from the cell Liberty. The sign-off command reads the cells from the installed flow's platform (``lib/sg13g2_stdcell_slow_1p08V_125C.lib``, revision 0.1.3), while the flow reads the kit's own (revision 0.1.4). On the partition's worst path the kit's revision gives each gate 0.5 to 10% more delay and larger pin capacitance, and the worst slack ends 0.181 ns lower. The reference register of the port budgets (constraints read before or after the parasitics) moves only the top's port paths, by 0.024 ns, and the hold side by up to 0.023 ns (partition, slow corner, +0.187 against +0.206 ns), which is the port hold that the read-back of H1 found 13 to 25 ps above the flow's figure.

The two extractions read the same rules and cuts but split the capacitance differently. Over all nets of run R5 at nominal:

.. list-table::
   :header-rows: 1

   * - R5, nominal, layout's / sign-off's extraction
     - Partition
     - Top
   * - total capacitance (pF)
     - 241.80 / 233.47 (+3.6%)
     - 314.31 / 300.38 (+4.6%)
   * - grounded part (pF)
     - 118.04 / 153.76 (-23%)
     - 168.55 / 251.38 (-33%)
   * - coupling part, each side (pF)
     - 123.76 / 79.71 (+55%)
     - 145.76 / 49.00 (+197%)
   * - resistance, summed over all segments
     - -0.5%
     - -0.6%
   * - nets of the worst slow path, capacitance
     - 0.2081 / 0.2009 pF (+3.6%, 30 nets)
     - 0.0462 / 0.0428 pF (+7.9%, 9 data nets)

The timer counts coupling as grounded, so the total counts, and the layout tool's extraction is the more pessimistic for setup at both levels. The cut resistance is the largest part of the resistance: with 2 ohm cuts the summed resistance of the partition was 1.14 MOhm, with the LEF's 20 ohm it is 5.56 MOhm.

The same split on run R5's final databases, against the sign-off command's timing of R5 (``signoff run ... --only timing``, outputs under ``/var/cache``, not kept):

.. list-table::
   :header-rows: 1

   * - Session (R5, ns)
     - Partition setup, slow
     - Partition hold, fast
     - Top setup, slow
     - Top hold, fast
   * - flow's report: kit Liberty, own corner's file, parasitics first
     - +0.135
     - +0.047
     - +0.107
     - +0.066
   * - constraints read first
     - +0.135
     - +0.052
     - +0.130
     - +0.064
   * - nominal file at the corner (the scale's part)
     - +0.254
     - +0.053
     - +0.180
     - +0.070
   * - 2 ohm cuts (the cuts' part)
     - +0.154
     - +0.047
     - +0.111
     - +0.074
   * - the sign-off command's extraction, kit Liberty
     - +0.206
     - +0.042
     - +0.143
     - +0.053
   * - and the platform's Liberty: the sign-off figure
     - +0.330
     - +0.069
     - +0.230
     - +0.084

For setup the layout tool's extraction is the more pessimistic by 0.071 ns in the partition and 0.036 ns at the top, and the flow keeps closing on it. For hold it is the less pessimistic, by 0.004 ns in the partition and 0.013 ns at the top (0.017 ns on R4's top), so both levels repair hold with a margin of 0.02 ns. The kit's Liberty is more pessimistic than the sign-off command's on both sides (setup 0.09 to 0.12 ns, hold 0.027 to 0.031 ns), and the flow keeps it, so every figure that the flow closes on lies below the sign-off command's.

Re-closure
----------

The corners (commit 1f0d2ee): the repair after routing and the ECO read the slow and fast files for their two corners, the final stage writes ``8_final.slow/typ/fast.spef``, the report and the partition's timing models read the corner's own file before the constraints, and the estimates before routing scale the platform's wire capacitance by 1.12 (plan, section Corners). Run R5a, the first pass, closed the partition at +0.135 ns setup and +0.046 ns hold and the top at +0.109 and +0.020 ns, and the sign-off command's timing of R5a read the top's hold at +0.017 ns, on a top register driving a partition input (``strip_engine_cfg[199]`` to ``u_engine3/cfg_z_tol[13]``). The layout checks failed on the top's trunk (a Metal3 jog of 2.4 um into ``u_engine2``'s clock pin), and the skew across the hierarchy was 0.694 ns.

Each finding was read from the layout before the next run:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - R5b
     - top hold margin 0.04 ns everywhere
     - top setup +0.009 ns: hold delay cells on the hit valid inputs, shared with their setup paths; not kept
   * - R5c
     - top hold margin 0.02 ns, and 0.04 ns on the partitions' clock pins alone
     - top setup +0.108, hold +0.063 ns; flat timing failed hold on ``hit2_ready`` (-0.030 ns), since flat timing counts the outputs' minimum budget from a partition register, 0.08 ns later at the fast corner than the top's reference; skew 0.694 ns
   * - R5d
     - output hold margin of the ECO 0.15 ns (was 0.1); the nearest clock pad sized for the target
     - flat hold +0.066 ns; skew 0.695 ns: the pads' estimates missed the extracted pin arrivals by -0.03 to +0.07 ns, and the partition's clock arrivals were written for 0.15 ns of slew at its pin where the pads give 0.032 ns, which put its sinks 0.07 ns late
   * - R5e
     - clock arrivals written for 0.035 ns at the pin; the two nearest pads sized again on the extracted wires
     - skew 0.658 ns, but a Metal3 jog of 7.7 um between two resized pads
   * - R5f
     - each pad's output placed over the input it drives, in free rows of one column; one pad fewer where that comes closer, aiming 0.025 ns early
     - every check passes, skew 0.641 ns

The final stage of the pads (commit d9d91a5, ``flow/eco.tcl``): the first round inserts ``sg13g2_buf_4`` pads until the pin is within 0.03 ns of its target less the bias, keeps one pad fewer where that comes closer, sizes the nearest pad, and stands the pads in one column off the pin's edge, each output over the input it drives. After the ECO's routing and extraction, a second round sizes the two nearest pads of each pin that is more than 0.015 ns off its target, against the extracted wires, and routes the change.

.. code-block:: text

   top: gates from 2.869 ns, registers 3.069 to 3.471 ns; block clock pins wanted at 1.784 ns
   u_engine0/clk_core: 1.713 ns extracted, sg13g2_buf_16, sg13g2_buf_1 for u_engine0_clock_pad29692, u_engine0_clock_pad19691, 1.784 ns
   u_engine1/clk_core: 1.706 ns extracted, sg13g2_buf_16, sg13g2_buf_1 for u_engine1_clock_pad29695, u_engine1_clock_pad19694, 1.774 ns
   u_engine2/clk_core: 1.797 ns extracted, kept
   u_engine3/clk_core: 1.839 ns extracted, sg13g2_buf_8, sg13g2_buf_8 for u_engine3_clock_pad39703, u_engine3_clock_pad29702, 1.819 ns

After the second routing the pins read 1.765, 1.722, 1.777 and 1.804 ns in the final report, so the second round halves the spread but does not converge to the tolerance in one pass; ``u_engine3`` stays late because ``sg13g2_buf_8`` is the fastest size for its load.

Run R5 (commit d9d91a5, ``make route views gate layout-checks``, 8 threads), against run R4 on its nominal figures and R4 read on the new corners (the R4 column of run C2 and the sessions above):

.. list-table::
   :header-rows: 1

   * - Figure
     - R4, nominal
     - R4, corrected corners
     - R5
   * - partition setup, slow / typical / fast (ns)
     - +0.213 / +1.676 / +2.180
     - +0.046 / - / -
     - +0.135 / +1.647 / +2.155
   * - partition hold, slow / typical / fast (ns)
     - +0.187 / +0.109 / +0.047
     - - / - / +0.042
     - +0.229 / +0.117 / +0.047
   * - top setup, slow / typical / fast (ns)
     - +0.332 / +1.474 / +2.197
     - +0.163 / - / -
     - +0.107 / +1.379 / +2.086
   * - top hold, slow / typical / fast (ns)
     - +0.231 / +0.113 / +0.051
     - - / - / +0.061
     - +0.258 / +0.142 / +0.066
   * - flat setup, slow / hold, fast (ns)
     - +0.213 / +0.050
     - +0.046 / +0.027
     - +0.063 / +0.066
   * - skew across the hierarchy, slow (ns)
     - 0.649
     - 0.647
     - 0.641
   * - worst clock-tree pin slew, slow, partition / top (ns)
     - 0.248 / 0.220 (nominal)
     - 0.324 / 0.416
     - 0.331 / 0.308
   * - register clock pins at the typical corner, partition / top (ns)
     - -
     - -
     - 0.137 / 0.124
   * - static drop with the partition's, VDD / VSS, default activity
     - 0.551% / 0.485%
     - 0.551% / 0.485%
     - 0.497% / 0.451%
   * - trunk runs that break the rule, router and antenna violations
     - 0, 0, 0
     - -
     - 0, 0, 0
   * - final netlists equivalent to the synthesized ones
     - yes
     - -
     - yes (``make equiv-final``)

The hold figures of the final reports are taken with ``scan_en`` and ``test_mode`` free, so they cover the shift paths too. The flat timing covers both modes (shift: setup +26.1 ns, hold as in the functional mode). The floorplan check passes at both levels (utilization 62.5%, channels 39.84 um, outline unchanged). The skew's margin to its limit of 0.7 ns grows from 0.051 to 0.059 ns, since the partition's clock pins now sit inside the top's window on the extracted wires. The sign-off command's timing of R5 (functional and shift modes, every corner): partition setup +0.330 and hold +0.070 ns, top +0.230 and +0.084 ns. The whole sign-off runs stand in records W4 and REL2.

Margins
-------

The three worst paths of each level from the final reports (setup at the slow corner on the slow file, hold at the fast corner on the fast file, functional mode), and of the flat timing across the hierarchy:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Paths
     - Slack (ns)
     - What dominates
     - What would be tried next
   * - partition, setup
     - ``u_pair_coeff.set[1]`` to ``square_c3[17]``, ``square_c3[16]``; ``square_r2[5]`` to ``load_c1[14]``
     - +0.135, +0.140, +0.148
     - the coefficient sums, about 30 cells, on wires 3.6% heavier than in the sign-off extraction
     - the sum split over two cycles
   * - partition, hold
     - ``cfg_z_tol[10]`` to ``z_tol[10]``; ``cfg_radius_ratio[6]``, ``cfg_radius_ratio[1]`` to their registers
     - +0.047, +0.047, +0.057
     - the ports' zero minimum budget against registers clocked after the reference register
     - a hold margin at the configuration inputs
   * - top, setup
     - ``hit2_valid`` to ``u_ingress2.u_pin.entry[1][1]``; ``trig_valid`` to ``u_trig.u_pin.entry[1][6]``; ``hit1_valid`` to ``u_ingress1.u_pin.entry[1][11]``
     - +0.107, +0.112, +0.127
     - the 2.7 ns budget from the reference register and about 1.3 ns of hold delay cells on the valid input, whose receivers are clocked 0.66 ns before it
     - the receivers' leaf nearer the reference arrival, which frees the delay cells
   * - top, hold
     - ``s_axi_wdata[8]`` to ``u_regs.u_w.entry[1][8]``, ``entry[0][8]``; ``s_axi_wdata[20]`` to ``entry[0][20]``
     - +0.066, +0.067, +0.074
     - the port's zero minimum budget against a register clocked after the reference
     - a hold margin at the AXI inputs
   * - flat, setup
     - ``hit2_valid``, ``trig_valid`` and ``hit1_valid`` as at the top
     - +0.063, +0.067, +0.083
     - as at the top, with the reference register picked among the partitions' registers too, 0.06 ns later
     - as at the top
   * - flat, hold
     - ``s_axi_wdata[8]`` to ``entry[1][8]`` and ``entry[0][8]``; inside engines 0, 2 and 3 ``g_lane[3].u_lane.shadow_c2[13]`` to ``active_c2[13]``
     - +0.066, +0.066, +0.068
     - the AXI port as at the top; inside the partition a direct register pair
     - as at the top

Not done: the second round of the pads does not iterate, so the pins keep up to 0.04 ns of spread against 0.015 ns asked; the estimates of the pads' new nets before routing were not improved; the decomposition sessions and the R5 sign-off timing runs were made outside the repository and are not kept.

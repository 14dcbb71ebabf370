C1: the project's checks on bad inputs
======================================

Five of the project's own checks had only been seen to pass, so each was run unchanged on a copy of a real input with one fault put in. The copies were made in a scratch folder outside the checkout (``bad/`` below) from the routed databases in the build folder, whose figures are those of run R3 (worst clock-tree slew 0.243 ns and static drop 0.285% / 0.312% in the partition), and from the RTL at commit 5df69ed. Every check was pointed at its copy through the variables or options that scripts/layout_checks.mk and scripts/checks.mk pass, so no check needed a change. ``$PNR_RUN``, ``$SIM_RUN``, ``$TCLSH``, ``$CELL_LIBERTY`` and ``$KIT`` stand for the make variables of those names. The layout checks ran from ``bad/`` with ``CHECK_CONSTRAINTS`` and ``CHECK_LONGLIFE`` set to the checkout's constraints and build/longlife, and read the real partition's extracted parasitics, since no edit moved a signal wire. Each of the five failed on the bad input in the table with a message that names the fault or the outputs it reaches, and passed again on the real input. Two further copies passed, and stand under Weaknesses.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Command
     - Line printed
     - Outcome
   * - clock slew
     - partition 8_final.odb with the branch buffer ``clkbuf_2_3__f_clk_core`` (sg13g2_buf_16, 814 um of net) swapped to sg13g2_buf_1
     - ``CHECK_LEVEL=sector_engine CHECK_ODB=bad/clock_slew/sector_engine_weak_clkbuf.odb CHECK_SPEF=bad/in/sector_engine.spef CHECK_REPORT=bad/clock_slew/clock_slew_bad.rpt $PNR_RUN scripts/clock_slew.tcl``
     - ``MISS func_slow: clkbuf_2_3__f_clk_core/X at 1.160 ns, over 0.500``, then ``FAIL clock slew sector_engine``
     - FAIL, exit 1. The buffer's output and its four loads are over the limit in all six scenes (1.160 ns slow, 0.766 ns typical, 0.506 ns fast), 30 MISS lines. Real database: PASS, worst 0.243 ns.
   * - ir share
     - partition 8_final.odb with all 26 TopMetal1 pin shapes of VDD and of VSS cut back to their northmost 10 um, so the straps are fed from the north edge only
     - ``CHECK_LEVEL=sector_engine CHECK_ODB=bad/ir/sector_engine_feed_stub.odb CHECK_SPEF=bad/in/sector_engine.spef CHECK_REPORT=bad/ir/stub/ir.rpt $PNR_RUN scripts/ir_share.tcl``
     - ``MISS sector_engine VDD drop 2.150% over its share of 2.0%``, then ``FAIL ir share sector_engine``
     - FAIL, exit 1, with VSS at 2.067%. A second copy with pin shapes on the four east-most straps only gave 24.000% and 22.667%. Real database: PASS, 0.285% / 0.312%.
   * - tm2 spacing
     - roif.gds with two TopMetal2 lines 6 um wide and 3 um apart over 100 um, drawn between two 4 um straps of the top's grid
     - ``$PYTHON_EXE scripts/tm2_spacing.py roif bad/tm2/roif_tm2_bad.gds bad/tm2/tm2_bad.rpt``
     - ``MISS roif: TopMetal2 lines 3.000 um apart over 100.00 um near (2050.00, 1592.64), one of them wider than 5 um``, then ``FAIL tm2 spacing roif``
     - FAIL, exit 1, with three violations: the pair, and each new line 3.1 um from its strap. A lone pair 3 um apart passes at 49 um of run and fails at 51 um. Real GDS: PASS.
   * - scan shift
     - partition 8_final.v with the SCD nets of flops 100 and 200 of chain 1 swapped, so flops 100 to 199 close into a loop off the chain
     - ``$TCLSH scripts/scan_shift/run.tcl -level sector_engine -netlist bad/scan/8_final_swapped.v -chains bad/in/scan_chains.txt -liberty $CELL_LIBERTY -work bad/scan/work_swapped -simulator "$SIM_RUN" -timeout 600``
     - ``chain 1 length 769 bits 833 mismatches 449 unknown 0 first_bad_cycle 769 misplaced 6368 FAIL``, then ``SCAN SHIFT FAIL``
     - FAIL, exit 1. The other three chains pass. A second copy with the SCD pin of flop 300 of chain 2 tied to 1'b0 failed chain 2 with 440 mismatches. Real 8_final.v: PASS, 4 chains.
   * - reset x
     - copy of rtl/ with ``run <= 1'b0;`` taken out of the reset branch of engine_ctrl (the pass-in-progress flag)
     - ``$TCLSH scripts/reset_x/run.tcl -rtl bad/reset_x/rtl -kit $KIT -work bad/reset_x/work -simulator "$SIM_RUN" -timeout 300``
     - ``signal u_engine0.stat_idle checked 312 unknown 311 first at 83.325 ns FAIL``, then ``reset x: exit status 1, RESET X FAIL 9 of 34 signals, marker 1 not taken on stream 0``
     - FAIL, exit 1, on stat_idle and trip_valid of all four engines and on s_axi_bresp. A second copy without the reset of s_axi_bvalid in axi_regs failed on ``signal s_axi_bvalid checked 166 unknown 5 first at 76.659 ns FAIL``. Real RTL: PASS, 34 signals.
   * - trunk report
     - routed partition of run R1, trunk nets on Metal2 and Metal3
     - ``make check-trunk-sector_engine``
     - R1's lines were not kept. In R2: ``MISS clknet_leaf_92_clk_core: 1 pieces, 0.01 um inside the trunk near (644.16, 541.38): width 0.20``
     - FAIL in R1 and R2 (see R1 and R2: clock tree and routing)
   * - clock skew
     - routed partition of run R1 (1.215 ns) and hierarchy of run R2
     - ``make check-skew FLAT_SCOPE=hierarchy``
     - In R2: ``clock skew: 17754 flip-flops and 3909 clock gates, late arrival 2.652 to 3.648 ns, spread 0.996 ns (early 0.779, midway 0.887, flip-flops alone 0.686)``
     - FAIL in R1 and R2
   * - flat timing
     - routed partition of run R1 (setup -0.547 ns, hold -0.026 ns) and hierarchy of run R2
     - ``make check-flat-timing FLAT_SCOPE=hierarchy``
     - In R2: ``flat timing func_fast hold: WNS -0.001 ns, TNS -0.001 ns, 1 failing endpoints``
     - FAIL in R1 and R2
   * - floorplan check
     - partition DEF with one middle bank turned to R0 (commit 2da7dd1)
     - scripts/check_floorplan.tcl on that DEF, as ``make check-floorplan-sector_engine`` calls it
     - not kept
     - FAIL, as the commit states
   * - flow gate
     - copy of the finish stage's summaries with -0.120 ns of setup and one short (commit 86c83a2)
     - ``$TCLSH scripts/flow_gate.tcl LEVEL REPORTS signoff/pending`` on that copy
     - not kept
     - FAIL, as the commit states

Weaknesses
----------

The clock-slew check passed on a partition copy whose leaf net ``clknet_leaf_3_clk_core`` had lost its driver (``clkbuf_leaf_3_clk_core/X`` disconnected, so the clock inputs of eight clock-gate copies float). It printed ``PASS clock slew sector_engine`` over 5114 pins, against 5148 on the real database, so those gates and the registers behind them dropped out unseen. The trees are followed from the clock ports, so a clock net that no tree reaches was never judged. The check now also holds every clock pin of a register, gate or macro to the trees it found, and on the same copy it fails with ``MISS clock pin u_bcast.g_copy\[0\].bcast_copy_z\[6\]$_DFF_P_/CLK lies on no clock tree`` and 25 such pins; the real partition passes with 3,836 clock pins, all on the tree, and the top with 6,806. This copy was not tried on the other checks.

The static-drop check passed, at exactly the real 3.42 mV, on a partition copy with 13 of the 26 TopMetal1 strap wires of VDD deleted and their pin shapes left in place. Each pin shape covers its whole strap and the solver takes it as an ideal source, so a strap missing under its pin is not seen, and the resistance along a TopMetal1 strap is left out of the partition's figure. The cut-back copy above shows what that resistance costs when a strap is fed from one end. Each rail's TopMetal2 straps at the top cross every partition strap at a pitch of 50.4 um, and scaling that result with the square of the feed spacing puts the part left out well under 0.01%.

The top's 3% sum got no bad input of its own, because with shares of 2.0% and 1.0% it can only fail where one level's share fails first. Clock slew, drop and scan shift were given bad inputs at the partition only, TopMetal2 spacing at the top only, since the partition has no TopMetal2. The reset simulation names the outputs that stay unknown, not the register whose reset is missing.

R6: release 1.3, the lower-power implementation of both levels
================================================================

Run R6 builds release 1.3 (commit abee3e2) from synthesis to GDS with ``make lp-route``: release 1.2's patched sources with the power plan's gating.patch and activity.patch, the main flow with flow.patch and release 1.3's settings, in ``build/lp/tree``. The power figures are the sign-off command's at the workload, from its whole runs of record W6 (the partition's instance table of ``sector_engine_lp`` and the top's own cells in ``roif_lp``'s table, to which the command adds the partitions' own runs).

Builds before R6
----------------

The builds below were judged and not kept, each at placement, after the final stage, or by the sign-off command's checks on it.

.. list-table::
   :header-rows: 1

   * - Build
     - What was seen
     - What followed
   * - released grouping of gate copies, 4-drive tree
     - the floorplan scripts sized both outlines from the larger synthesized area: partition 1,326.78 um tall, die 1,666.98 um (review finding LP5); partition 27.87 mW
     - F2 holds release 1.2's outline; F1 groups the copies by proximity (942 to 720 copies)
   * - F1 and F2, 4-drive tree
     - partition 25.55 mW, but the registers' mean clock arrival in the partition's views rose from 1.53 to 1.98 ns, the top's tree followed to 3.83 to 4.09 ns, and ``rst_core_n`` missed its bound into the first synchronizer stage by 0.49 ns
     - F3: the partition's tree on 8- and 16-drive buffers (mean arrival 1.42 ns); the lanes' stage gates (A4 of the first plan) dropped, since with F3 they missed setup by 0.021 ns
   * - gate copies within 80 um
     - partition 26.87 mW, mean arrival 1.38 ns; the top then padded the partitions' clock pins with 1-drive buffers, a trunk leaf took a Metal3 jog of 6.7 um beside them (4.3 um with another router seed), and the skew across the hierarchy was 0.654 ns
     - copies within 70 um (mean arrival 1.49 ns)
   * - difference enables on the trigger-number hops
     - the four-state workload run on the final netlists stopped at cycle 147 with the hit receivers' ready unknown: the hops start unknown, their unknown compare keeps their gates unknown, and they never load
     - the hops take their numbers with their valid bits (activity.patch); the run passes
   * - first whole sign-off of the partition (commit 42d6dd4)
     - electrical: timing repair had hung a compare gate of G4 straight on ``cfg_radius_ratio[9]`` beside its buffer; rtl: the reader took the skid entries and the outer read registers, each written on two gated clocks, for memories that it cannot map
     - F4 keeps the configuration pins' nets; one gate for both entries of a skid buffer and the outer read registers as plain variables
   * - configuration pins kept
     - the top's trunk leaf took a default-width piece of 0.34 um, then 0.77 um in the next build, 0.43 um from a supply via's Metal5 pad; a trunk stage that routed the net again without keep-outs drew the same piece
     - F6: the trunk stage routes such a net again with keep-outs of the rule's spacing at the supply shapes beside it
   * - trunk stage routing again
     - the sign-off read 1.17 ns of slew at seven reset pins behind a chain of 1-drive buffers from one tie, which the flow's timer takes for settled; the final-netlist equivalence stayed undecided with 561 gate copies unpaired (seen on this placement, not on the next)
     - F5: ties one a pin, and the drive of four for a tie's 1-drive buffer of four pins or more; both checks pass
   * - partition of R6, top with the released copy limits
     - the top's new skid gates clocked the latest entries 0.75 ns after the earliest gate copy, so the skew across the hierarchy was 0.746 ns against 0.7 ns; then a strip hop's wire read 1.06 ns of slew after routing
     - the top's copies drive at most 4 registers within 40 um (skew 0.476 ns); the top's slew repair aims 25% under the limit
   * - whole sign-off of the top on that build
     - electrical: three of the top's scan-out buffers read up to 1.047 ns of slew behind the partition's 1-drive scan-out buffers, which the top's repair cannot reach
     - F7: the partition's scan-out ports get 4-drive buffers after routing

Before and after
----------------

Power at the workload by group, mW, from the sign-off command's instance table. The partition is run R5's (record W4); the top's own cells are run X1's (record W5).

.. list-table::
   :header-rows: 1

   * - Group
     - Partition R5
     - Partition R6
     - Top X1
     - Top R6
   * - clock tree buffers and pads
     - 5.356 (287)
     - 4.955 (198)
     - 9.857 (703)
     - 8.505 (502)
   * - gate copies
     - 2.765 (766)
     - 2.164 (627)
     - 2.525 (1,069)
     - 4.454 (1,976)
   * - registers
     - 10.166
     - 8.298
     - 16.681
     - 3.660
   * - logic
     - 5.851
     - 5.974
     - 0.253
     - 0.256
   * - repair buffers
     - 1.062
     - 0.982
     - 0.212
     - 0.217
   * - SRAMs
     - 5.200
     - 4.394
     - 0.273
     - 0.273
   * - total
     - 30.40
     - 26.77
     - 29.80
     - 17.36

The top with its four partitions comes to 17.36 + 4 x 26.77 = 124.43 mW, against 151.40 mW for release 1.2 (W5) and the goal of 136.2 mW; the partition is 26.77 mW against 30.40 mW and the goal of 27.3 mW. The registers of the top fall most: 2,873 held registers now sit behind gates that open in under 5% of the cycles. The top's gate copies and tree rise by 0.6 mW against X1, because its copies drive at most 4 registers within 40 um for the skew. The SRAMs fall by the inner banks' repeated reads (199,789 reads skipped over the four engines in the workload run of the lockstep bench).

The top's column and the project's own analysis come from the build before F7, whose whole run of the top is record W6; F7 gives four of the partition's buffers another cell and leaves the partition's power at 26.77 mW.

The project's own analysis (``make power-analysis-1.3``, the layout tool's power engine, record A1's method) reads 24.30 mW for the partition and 113.30 mW for the top with its partitions, against 27.10 and 131.50 mW for release 1.2 by the same script; its SRAM monitor counts 23,837 captures of a held inner word in engine 0's set 0 in place of the repeated reads.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 / X1 (release 1.2)
     - R6
   * - cells, partition / top (final database)
     - 79,459 / 84,656
     - 79,021 / 84,463
   * - design area of the cells, partition / top
     - 808,185 / 6,160,756 um2
     - 807,603 / 6,193,154 um2
   * - partition utilization
     - 62.5%
     - 62.8%
   * - setup slow, partition / top / flat
     - +0.135 / +0.093 / +0.071 ns
     - +0.098 / +0.013 / +0.017 ns
   * - hold fast, partition / top / flat
     - +0.047 / +0.052 / +0.052 ns
     - +0.062 / +0.035 / +0.035 ns (top +0.033 before the report hook, below)
   * - skew across the hierarchy
     - 0.651 ns
     - 0.523 ns (flip-flops alone 0.327)
   * - clock slew, partition / top
     - 0.331 / 0.308 ns
     - 0.290 / 0.406 ns
   * - drop in total at the default activity, VDD / VSS
     - 0.516% / 0.460%
     - 0.598% / 0.542%
   * - trunk, TopMetal2, floorplan
     - pass
     - pass

Worst paths
-----------

At the top (flow reports, one corner a session):

.. code-block:: text

   slow setup  +0.010  hit1_valid -> u_ingress1.u_pin.entry[0][13]/D
               +0.040  hit1_valid -> u_ingress1.u_pin.entry[0][20]/D
               +0.050  hit1_valid -> u_ingress1.u_pin.entry[1][22]/D
   fast hold   +0.030  s_axi_wdata[6] -> u_regs.u_w.entry[1][6]/D (cfg_clk)
               +0.040  s_axi_wdata[6] -> u_regs.u_w.entry[0][6]/D (cfg_clk)
               +0.070  u_regs.u_w.entry[1][5]/D (cfg_clk)

Flat across the hierarchy (``make lp-checks``, check flat timing):

.. code-block:: text

   func_slow setup  +0.017  hit1_valid -> u_ingress1.u_pin.entry[0][13]
                    +0.044  hit1_valid -> u_ingress1.u_pin.entry[0][20]
                    +0.049  hit1_valid -> u_ingress1.u_pin.entry[1][22]
   func_fast hold   +0.035  s_axi_wdata[6] -> u_regs.u_w.entry[1][6]
                    +0.038  s_axi_wdata[6] -> u_regs.u_w.entry[0][6]
                    +0.062  u_engine0/g_lane[4].u_lane.part_z_ok -> u_pair_coeff.table_hit[29]

The worst setup paths run from a hit stream's valid input through the pin receiver's write select into an entry's data pin, within the 2.7 ns input budget, and the worst hold paths from the AXI write data into its receiver's entries, within the cfg_clk budget; both are ports into skid entries that release 1.2 also had, and both pass with little margin, which is the closest release 1.3 comes to a target.

Read-back of the top
--------------------

``make lp-checks`` on the final build failed one item of the read-back: the top's worst hold at registers at the slow corner read 0.208 ns from the hand-off views and 0.202 ns in the flow's final report, 0.006 ns apart against the read-back's tolerance of 0.005 ns. Both timers took the same path, ``s_axi_wdata[6]`` into ``u_regs.u_w.entry[1][6]/D``, with the same clock arrivals (3.013 against 3.014 ns) and the same slews into the ``sg13g2_a22oi_1`` in front of the register. The layout tool's delay calculation of that gate (``report_dcalc``) adds a correction for inputs that carry one signal and switch together (delay -0.031 ns, slew -0.021 ns on the early side), which the sign-off timer does not make; the gate's early output slew then reads 0.072 against 0.087 ns, and its load inverter 0.052 against 0.057 ns.

The final report of release 1.3 now times each input of a gate by itself, as the sign-off timer does (the report hook in ``tools/``, called from ``flow/finish.tcl`` through ``lp/flow.patch``). No layout stage changes with it: the final stage ran again for its script and wrote the same DEF and database at both levels (top ``8_final.def`` sha256 starting 9becd8179edf, partition eca65b68eae7, before and after). On the same databases the flow's figures then read:

.. code-block:: text

   top, slow   registers setup 0.013  hold 0.208  (hold 0.202 before)
   top, typ    registers setup 1.377  hold 0.099  (hold 0.096 before)
   top, fast   registers setup 2.103  hold 0.035  (hold 0.033 before)
   partition   unchanged: hold 0.221 / 0.122 / 0.062 at slow / typical / fast

and ``make readback`` in release 1.3's tree passed at both levels, registers within 1 ps at every corner (``READBACK PASS sector_engine``, ``READBACK PASS roif``). The tolerance was not changed. The fast-corner hold that the worst paths above list (+0.030 ns, two digits in the report's endpoint list) is the same path; flat timing reads +0.035 ns on it. The flat timing and clock insertion checks run in the layout tool's timer with its default and were not run again with the hook, so their hold figures, and with them the ``cfg_clk`` window of the integration notes, lean to the safe side by the few picoseconds that inputs switching together take off an early path; the sign-off command's own hold slack is in record W6.

Not checked here
----------------

The sign-off command's own checks, DRC and LVS are in record W6. Engine 0's workload stands for every partition, as in the sign-off.

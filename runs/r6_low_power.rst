R6: release 1.3, the lower-power implementation of both levels
================================================================

Run R6 builds release 1.3 (commit cf2f1ab) from synthesis to GDS with ``make lp-route``: release 1.2's patched sources with the power plan's gating.patch and activity.patch, the main flow with flow.patch and release 1.3's settings, in ``build/lp/tree``. The power figures are the sign-off command's ``power_mw`` at the workload, from ``signoff run ... --only power`` on the same layouts (partition: the configuration of ``sector_engine_lp`` on this partition; top: ``roif_lp``'s own cells, since an ``--only`` run does not add the partitions). The whole runs with every check are record W6.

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
     - 5.013 (198)
     - 9.857 (703)
     - 7.032 (370)
   * - gate copies
     - 2.765 (766)
     - 2.255 (669)
     - 2.525 (1,069)
     - 3.277 (1,448)
   * - registers
     - 10.166
     - 8.202
     - 16.681
     - 3.580
   * - logic
     - 5.851
     - 5.942
     - 0.253
     - 0.244
   * - repair buffers
     - 1.062
     - 1.023
     - 0.212
     - 0.238
   * - SRAMs
     - 5.200
     - 4.395
     - 0.273
     - 0.273
   * - total (``power_mw``)
     - 30.40
     - 26.83
     - 29.80
     - 14.64

The top with its four partitions comes to 14.64 + 4 x 26.83 = 121.96 mW, against 151.40 mW for release 1.2 (W5) and the goal of 136.2 mW; the partition is 26.83 mW against 30.40 mW and the goal of 27.3 mW. The registers of the top fall most: 2,873 held registers now sit behind gates that open in under 5% of the cycles. The SRAMs fall by the inner banks' repeated reads (199,789 reads skipped over the four engines in the workload run of the lockstep bench).

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 / X1 (release 1.2)
     - R6
   * - cells, partition / top (final database)
     - 79,459 / 84,656
     - 78,888 / 84,087
   * - design area of the cells, partition / top
     - 808,185 / 6,160,756 um2
     - 806,536 / 6,169,598 um2
   * - partition utilization
     - 62.5%
     - 62.7%
   * - setup slow, partition / top / flat
     - +0.135 / +0.093 / +0.071 ns
     - +0.127 / +0.041 / +0.032 ns
   * - hold fast, partition / top / flat
     - +0.047 / +0.052 / +0.052 ns
     - +0.065 / +0.070 / +0.070 ns
   * - skew across the hierarchy
     - 0.651 ns
     - 0.548 ns (flip-flops alone 0.354)
   * - clock slew, partition / top
     - 0.331 / 0.308 ns
     - 0.355 / 0.388 ns
   * - drop in total at the default activity, VDD / VSS
     - 0.516% / 0.460%
     - 0.495% / 0.540%
   * - trunk, TopMetal2, floorplan
     - pass
     - pass

Worst paths
-----------

At the top (flow reports, one corner a session):

.. code-block:: text

   slow setup  +0.040  hit0_valid -> u_ingress0.u_pin.entry[0][22]/D
               +0.050  hit3_valid -> u_ingress3.u_pin.entry[0][10]/D
               +0.080  hit0_valid -> u_ingress0.u_pin.entry[0][14]/D
   fast hold   +0.070  u_regs.s_axi_bresp[1]/D (cfg_clk)
               +0.070  u_ingress0.s1_word[31]/SCD
               +0.070  u_trig.g_entry[3].value[7]/SCD

Flat across the hierarchy (``make lp-checks``, check flat timing):

.. code-block:: text

   func_slow setup  +0.032  hit0_valid -> u_ingress0.u_pin.entry[0][22]
                    +0.042  hit3_valid -> u_ingress3.u_pin.entry[0][10]
                    +0.071  hit0_valid -> u_ingress0.u_pin.entry[0][14]
   func_fast hold   +0.070  u_trig.g_entry[4].value[1] -> u_trig.g_entry[3].value[7]
                    +0.072  s_axi_bready -> u_regs.s_axi_bresp[1]
                    +0.079  s_axi_wstrb[0] -> u_regs.u_w.entry[1][30]

The worst setup paths run from a hit stream's valid input through the receiver's write select into an entry's data pin, within the 2.7 ns input budget. The entry's new gate takes the same write on its enable with 1.07 ns to spare at the slow corner (review finding LP3), so the data path, which release 1.2 had too, binds.

Not checked here
----------------

The sign-off command's own checks, DRC and LVS are in record W6. The power of the top with its partitions is the sum of two ``--only`` runs here; W6 gives the command's own figure. Engine 0's workload stands for every partition, as in the sign-off.

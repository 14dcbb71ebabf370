R9: the tops of releases 1.3.1 and 1.4.1
========================================

The three run-control mends of record B6 change only the top's RTL (``cfg_sync``, ``collector``, ``hit_ingress`` and ``roif``), so each grade's top was laid out anew by the main flow from its mended sources, with its release's settings (``make lp-route`` and ``make g165-route``, 8 threads). The partitions' sources are unchanged, and the content stamps left their databases as they were: the final DEF and GDS of both partitions have the hashes of releases 1.3 and 1.4 (record REL5). A functional ECO on the routed tops was not needed, since both tops lay out in minutes on the same floorplan and pins.

Three builds
------------

At commit 53033a5 a word that waited in ``hit_ingress``'s stage 2 took its edge products again in every cycle, with the product multiplexer chosen by ``s2_valid & ~s3_free``. That put the stage-3 free term, which reads the release and the queues' room, ahead of the 10 x 12 bit products. Release 1.3's top met it at 150 MHz (+0.020 ns), and release 1.4's missed setup at 165 MHz:

.. code-block:: text

   FAIL roif: setup slack -0.307 ns at slow  (tns -10.718)
   u_ingress1.held_runon -> ... marker_go, s3_free, s2_wait ... -> u_ingress1.g_left_edge.x_ey[18]   -0.307

A RUN brings each strip its new edges and margin in the same cycle as its ``open``, since the strip registers carry both one hop at a time. Commit c013489 therefore takes the products again only in the cycle in which ``open`` rises, with the multiplexer chosen by ``open`` and a register of its last value. RUN is taken only while the block is drained, when no word moves in the ingress, so no word enters stage 2 in that cycle. Both tops met timing (+0.142 and +0.075 ns) and signed off (record W9), but the grade's kept-register proof of the top (``make equiv-g165-kept``) stayed undecided twice at its budget of 1,800 s:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the wall budget ran out

The same proof on the sources as released took 20 s, on those with the ingress mend alone 34 s and with the other mends alone 21 s. With the limit's copies carried by their own registers, outside the strips' configuration gates, it took 86 s, and with a clock gate of their own 27 s. Commit 3ca7423 gives the copies gates of their own, which leaves the strips' configuration gates as in releases 1.3 and 1.4.

Results
-------

Commit 3ca7423. Figures of the flow's final reports and of the grades' project checks (``make lp-checks``, ``make g165-checks``), against the runs of the releases as released:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.3 (R6)
     - 1.3.1
     - 1.4 (R8)
     - 1.4.1
   * - setup slow, partition / top / flat
     - +0.098 / +0.013 / +0.017 ns
     - +0.098 / +0.093 / +0.088 ns
     - +0.001 / +0.064 / +0.001 ns
     - +0.001 / +0.076 / +0.001 ns
   * - hold fast, partition / top / flat
     - +0.062 / +0.035 / +0.035 ns
     - +0.062 / +0.069 / +0.062 ns
     - +0.037 / +0.036 / +0.028 ns
     - +0.037 / +0.064 / +0.064 ns
   * - skew across the hierarchy (flip-flops and gates, slow)
     - 0.523 ns
     - 0.536 ns (flip-flops alone 0.330)
     - 0.494 ns
     - 0.470 ns (flip-flops alone 0.274)
   * - clock slew at the top, slow
     - 0.406 ns
     - 0.339 ns
     - 0.362 ns
     - 0.366 ns
   * - ``cfg_clk`` at its pin against ``clk_core``, fast
     - 0.176 ahead to 0.163 ns behind
     - 0.168 ahead to 0.159 ns behind
     - 0.203 ahead to 0.154 ns behind
     - 0.201 ahead to 0.201 ns behind
   * - mean clock insertion, no derates, slow / fast
     - 2.936 / 1.208 ns
     - 2.831 / 1.192 ns
     - 3.047 / 1.305 ns
     - 3.316 / 1.423 ns
   * - static drop of the top, VDD / VSS, default activity
     - 0.158% / 0.158%
     - 0.323% / 0.253%
     - 0.328% / 0.362%
     - 0.637% / 0.578%
   * - static drop in total, VDD / VSS, default activity
     - 0.598% / 0.542%
     - 0.762% / 0.636%
     - 0.842% / 0.915%
     - 1.151% / 1.132%
   * - static drop in total, VDD / VSS, workload's activity
     - 0.308% / 0.260%
     - 0.311% / 0.263%
     - 0.440% / 0.335%
     - 0.449% / 0.307%
   * - top cells after synthesis (sign-off count)
     - 24,245
     - 24,600
     - 20,306
     - 20,549
   * - top design area, global-route overflow
     - 6,193,154 um2
     - 6,199,775 um2, 12 gcell edges
     - 6,177,687 um2, 7 gcell edges
     - 6,182,487 um2, 7 gcell edges
   * - final top DEF / GDS (sha256, first twelve digits)
     - 9becd8179edf / beca260597d6
     - 603f1de0e542 / eca72950974c
     - 1399ff9b18bf / 793b39336e07
     - 5ec2d7fee298 / 2cce68d74c3e

The tops' worst paths are the hit stream's valid into ``u_ingress0``'s pin receiver (+0.093 ns, release 1.3.1) and ``roi_ready`` into ``u_collector.frame_ready`` (+0.076 ns, release 1.4.1) at the slow corner, and AXI write data into ``u_regs``' receiver at the fast corner (+0.069 and +0.064 ns). The flat setup figure of release 1.4.1 is the partition's, as in release 1.4. In ``make g165-checks`` the routed floorplan check first read five misses, since repair had put an inverter pair between five of the partition's ``scan_out`` pins and the top's scan-out ports, and the check's walk back from a port followed buffers alone. With the walk taught to pass inverters in even numbers (commit ef7e026) it passed at both grades' levels and failed on a copy of release 1.4.1's top with one inverter of a pair removed; the scan shift simulation had passed every chain on the same netlist. Every project check of both grades passed: the flow gate, routed floorplan, trunk, clock slew, drop, TopMetal2 spacing, skew, flat timing, clock insertion, final-netlist equivalence, four-state reset, scan shift, run-state probe and read-back, the lockstep bench (12 of 12) and the gate equivalence against release 1.2, the grade's proofs, the compare bench (12 of 12), the engine reset bench and the run-control bench.

Not settled
-----------

- The static drop at the default activity rose at both tops, while the drop at the workload's activity moved by under 0.03 points; record D2 gives the cause. Both stay far under the top's share of 1.0% and the 3% in total.
- The ``cfg_clk`` window at the pins moved in both grades (table above), so a chip built around release 1.3's or 1.4's window must check its tree against the new one (integration notes).

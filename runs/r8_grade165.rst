R8: release 1.4, the read-back mended
=====================================

Run R7's levels failed the read-back of their hand-off views at two items (record R7, section Read-back). Both causes were found in the timers, and run R8 mends them with two changes at commit 720bcb5 (``make g165-route``, 8 threads). The partition's layout is run R7's, since neither change reaches it, and the top was built again from its floorplan, since it reads the partition's timing models.

Causes
------

The partition's timing model gives each output two clock-to-output arcs, an early and a late one, and writes both without derates. Models written with an early cell derate of 0.5 and with a late one of 2.0 had the same clock-to-output arcs as without. A timer that reads the model takes the data path's early derate of the long-life set-up (0.950) over the whole arc, the block's own clock path included, where the netlist times that path at the clock's early derate (0.912). The early arrival at an output then reads late by 0.038 of the block's clock insertion: at ``stat_idle`` the netlist's path takes 1.507 ns of derated clock and arrives at 2.641 ns, and the model's arc at 2.699 ns. The grade's tree, five buffers deeper, took the figure from release 1.3's 0.043 ns to 0.063 ns. Record H2 had seen the 0.043 ns and not found its cause.

At the top, the worst register path ran from ``u_bank3``'s SRAM to its read register ``u_bank3.sram_out[5]``, a 160 um wire with no logic. The two timers compute the same table slew at the SRAM's output pin, 0.1348 ns, but the layout tool's driver waveform keeps 0.1325 ns of it where OpenSTA's takes 0.0996 ns, so the flow reads 0.099 ns at the register's input against 0.075 ns and a setup time 0.008 ns longer:

.. code-block:: text

   flow      A_DOUT[5] slew 0.133  D slew 0.099  library setup -0.335  slack 0.042
   read-back A_DOUT[5] slew 0.100  D slew 0.075  library setup -0.327  slack 0.051

The layout tool's delay calculation gave the same slew under every calculator that it accepts. The tools notes in ``tools/`` give both findings.

Fixes
-----

The views step shortens each output's early clock-to-output arc by the difference of the two early derates on the block's latest clock arrival, read from the model's own ``max_clock_tree_path`` (``views_early_output_arcs`` in the partition's settings of the grade, ``flow/views.tcl`` in ``grade165/flow.patch``). The late arc and so setup stay as written. The shift is 0.086 ns at the slow corner on 2.151 ns, 0.056 ns at the typical and 0.038 ns at the fast one. The step stops where an output has other than one early and one late arc. Taking the latest arrival for every output keeps each early arc at or below the netlist's.

At the top the banks' clocks lead their read registers by 1.0 ns in place of 0.9 ns, and a tap that reaches the banks behind the target is no longer kept (``sram_tap_late_limit`` 0.0, ``flow/cts.tcl`` in the patch). Banks 2 and 3 had kept a tap 0.075 to 0.088 ns late. They now take an earlier tap with a pad buffer. The read registers of ``u_bank3`` keep +0.27 ns of setup, and every bank's inputs 0.76 ns or more (0.82 ns in R7), read from the hand-off views.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - R7
     - R8
   * - read-back of the partition's models, clock-to-output minimum against the netlist, slow / typical / fast
     - +0.063 / +0.039 / +0.024 ns (39 of 141 ports over 0.050 ns)
     - -0.019 / -0.014 / -0.012 ns at worst, every output below the netlist
   * - read-back boundary hold at any port, slow
     - +0.063 ns (``scan_out[3]``)
     - -0.044 ns (``trip_ready``, an input), within 0.050 ns
   * - read-back of the top, slow setup at registers
     - 0.051 ns against 0.042 ns in the flow
     - 0.064 ns against 0.064 ns
   * - setup slow, partition / top / flat
     - +0.001 / +0.042 / +0.001 ns
     - +0.001 / +0.064 / +0.001 ns
   * - hold fast, partition / top / flat
     - +0.037 / +0.057 / +0.057 ns
     - +0.037 / +0.036 / +0.028 ns
   * - skew across the hierarchy (flip-flops and gates, slow)
     - 0.568 ns (flip-flops alone 0.371 ns)
     - 0.494 ns (flip-flops alone 0.310 ns)
   * - SRAM clock pins against the flip-flops' mean (flat, slow)
     - 0.85 to 1.17 ns ahead
     - 0.87 to 1.09 ns ahead
   * - ``cfg_clk`` at its pin against ``clk_core``, fast
     - 0.057 ns ahead to 0.185 ns behind
     - 0.203 ns ahead to 0.154 ns behind
   * - mean clock insertion, no derates, slow / fast
     - 3.056 / 1.309 ns
     - 3.047 / 1.305 ns
   * - static drop in total, VDD / VSS, default activity
     - 0.886% / 0.907%
     - 0.842% / 0.915%
   * - static drop in total, VDD / VSS, workload's activity
     - 0.440% / 0.327%
     - 0.440% / 0.335%
   * - top design area, global route overflow
     - 6,176,589 um2, 4 gcells
     - 6,177,687 um2, 7 gcell edges (4 short of tracks)

Worst paths of R8:

.. code-block:: text

   top setup   +0.064  u_engine3/rst_core_n, the partition's reset pin
               +0.07   u_collector.frame_ready, u_collector.frame_count[3]
   top hold    +0.036  hit1_data[24] -> u_ingress1.u_pin.entry_high[24] through a 0.27 ns delay cell
   flat setup  +0.001  u_engine3/u_pair_coeff.set[1] -> u_engine3/u_pair_coeff.square_zk[19], as in R7
   flat hold   +0.028  hit1_data[24] -> u_ingress1.u_pin.entry_high[24]

Every project check of the grade passed on R8's databases (``make g165-checks``' list: flow gate, routed floorplan, layout checks with trunk, clock slew, drop, TopMetal2 spacing, skew and flat timing, drop at the workload's activity, clock insertion, final-netlist equivalence, four-state reset, scan shift, run-state probe and read-back). They ran first in a copy of the grade's tree with the settings applied by hand, whose top DEF has the sha256 hash of ``make g165-route`` at commit 720bcb5 (1399ff9b18bf).

The hold margins fell: the top's hold repair stops at 0.02 ns over its target, and the new placement left a hit data input at +0.036 ns in the top and +0.028 ns flat, against +0.035 ns for release 1.3. A build with the top's hold margin at 0.045 ns read +0.076 ns of hold and -0.013 ns of setup, since the margin also acts at the tree, and was not kept. The classes of record T1 were not timed again on R8.

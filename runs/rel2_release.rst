REL2: release 1.1
=================

Release 1.1 is commit 51ab140. It was cloned into a fresh folder beside the locked limits, with an empty ``build/`` (a link to an empty folder), and built and judged there with an empty ``HOME``, one step after the other on 15 cores, from 04:30 to 06:05 UTC:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make ci``
     - passed
     - 7 minutes 58 seconds
   * - ``make signoff``
     - ``make signoff PASS``
     - 68 minutes 59 seconds
   * - ``signoff run signoff/sector_engine.toml --release``
     - ``SIGNOFF PASS``
     - 8 minutes 53 seconds
   * - ``signoff run signoff/roif.toml --release``
     - ``SIGNOFF PASS``
     - 8 minutes 52 seconds

The layout that ``make ci`` built in the clone is byte for byte the one of run R5 in the working build (records H3 and W4): the DEF and GDS of both levels have the same sha256 hashes, beginning e975ceef7742 (top DEF), b402cbeebfa8 (top GDS), 1eae56171660 (partition DEF) and b8472c2c52fe (partition GDS).

The lock check ran in every sign-off run of the clone and passed, with the same lines at both levels:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   files: 0 of 2 locked files are missing or changed
   limits: 0 locked limits files of this name are not included

``make signoff`` ran the sign-off command at both levels and then every project check:

.. code-block:: text

   SIGNOFF PASS sector_engine: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS roif: 32 passed; not applicable: frozen, faults
   FLOW GATE PASS sector_engine
   FLOW GATE PASS roif
   FLOORPLAN CHECK PASS (both levels, routed)
   PASS trunk sector_engine / PASS trunk roif
   PASS clock slew, PASS ir share, PASS tm2 spacing (both levels)
   PASS clock skew, PASS flat timing (roif with sector_engine as u_engine0 to u_engine3)
   PASS ir share at the workload's activity (both levels)
   PASS clock insertion slow / fast
   EQUIVALENT, EQUIVALENT (final netlists against the synthesized ones)
   RESET X PASS, 34 signals
   SCAN SHIFT PASS sector_engine, 4 chains / SCAN SHIFT PASS roif, 20 chains
   PROBE PASS, 38 RUN writes judged, 0 misses
   READBACK PASS sector_engine / READBACK PASS roif
   make signoff PASS

The release runs:

.. code-block:: text

   SIGNOFF PASS sector_engine: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS roif: 32 passed; not applicable: frozen, faults

Each run's record check held its figures to ``runs/signoff.csv`` of run W4 (19 and 22 items), and the rebuilt check held the generated pages of ``doc/handoff`` to the views built in the clone. Both release runs left out the kit's extra DRC rules, as the command does for a release over 10,000 cells; the whole runs of ``make signoff`` ran them and passed (top DRC 2,219 s into its run).

Figures of ``make signoff`` in the clone, on run R5's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - skew across the hierarchy, 17,754 flip-flops and 4,052 clock gates
     - 0.641 ns (flip-flops alone 0.402 ns)
   * - flat timing, functional mode: slow setup / fast hold
     - +0.063 / +0.066 ns (shift mode: setup +26.097 ns at the slow corner, hold as functional)
   * - worst clock-tree pin slew, slow corner, partition / top
     - 0.331 / 0.308 ns
   * - static drop, default activity, VDD / VSS: partition, top, block in total
     - 0.281% / 0.264%, 0.216% / 0.187%, 0.497% / 0.451%
   * - static drop, workload's activity, VDD / VSS: partition, top, block in total
     - 0.202% / 0.159%, 0.216% / 0.159%, 0.418% / 0.318%
   * - ``cfg_clk`` at its pin against ``clk_core``
     - from 0.184 ns ahead to 0.114 ns behind (fast corner); the slow corner alone allows 0.377 ns ahead and 0.589 ns behind

The clock insertion from the pins (``make clock-insertion``), nominal and late, minimum / mean / maximum: ``clk_core`` flip-flops 2.725 / 2.910 / 3.086 ns at the slow corner and 1.106 / 1.249 / 1.357 ns at the fast corner, ``cfg_clk`` flip-flops 2.578 / 2.645 / 2.689 and 1.133 / 1.158 / 1.183 ns. Against release 1.0 the mean of ``clk_core`` is 0.226 ns later at the slow corner, since the partitions' clock pads of run R5 stand ahead of each partition's pin, and the ``cfg_clk`` window at the fast corner narrows from 0.331 to 0.298 ns. The integration notes (sections Clocks and Power) carry these figures.

REL1: release 1.0
=================

Release 1.0 is commit 3a8eb0e. It was cloned into a fresh folder with an empty ``build/`` (a link to an empty folder) and built and judged there, with an empty ``HOME``, one step after the other on 15 cores:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make ci``
     - passed
     - 8 minutes 21 seconds
   * - ``make signoff``
     - ``make signoff PASS``
     - 63 minutes 20 seconds
   * - ``signoff run signoff/sector_engine.toml --release``
     - ``SIGNOFF PASS``
     - 8 minutes 54 seconds
   * - ``signoff run signoff/roif.toml --release``
     - ``SIGNOFF PASS``
     - 8 minutes 53 seconds

The layout that ``make ci`` built in the clone is byte for byte the one of run R4: the top's DEF and GDS and the partition's GDS have the same hashes as the working build.

``make signoff`` ran the sign-off command at both levels and then every project check:

.. code-block:: text

   SIGNOFF PASS sector_engine: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS roif: 31 passed; not applicable: lock, frozen, faults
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

   SIGNOFF PASS sector_engine: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS roif: 31 passed; not applicable: lock, frozen, faults

Each run's record check held its figures to ``runs/signoff.csv`` of run W2, and the rebuilt check held the generated pages of ``doc/handoff`` to the views built in the clone. The lock check is not applicable in the clone, which has no locked limits beside it; in the project's own checkout ``signoff lock`` passes on the same limits. Both release runs left out the kit's extra DRC rules, as the command does for a release over 10,000 cells; the whole runs of ``make signoff`` ran them and passed (top DRC 2,054 s).

The drop at the workload's activity, with the method of run D1, on the final netlists of R4:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - partition
     - 0.133%
     - 0.172%
   * - top
     - 0.266%
     - 0.139%
   * - block, in total against 3%
     - 0.399%
     - 0.312%

The clock insertion report gives the arrivals in the integration notes (section Clocks) and leaves ``cfg_clk`` between 0.169 ns ahead of and 0.162 ns behind ``clk_core`` at the pins, set by hold at the fast corner.

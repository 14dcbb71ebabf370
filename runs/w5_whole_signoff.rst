W5: whole sign-off run of the ECO's top
=======================================

The sign-off command ran whole on the ECO configuration (``signoff run signoff/roif_eco.toml --record``) on run X1's layout, at commit 8cfd056, in 32 minutes 4 seconds on 15 cores, after the whole runs of record W4 at both released configurations. The partition's proof is release 1.1's run of record W4. The run wrote the configuration's figures to ``runs/signoff.csv``. During the run the ECO's stages were run again at 4 threads by a change of the make rules (commit 4ce6643); the DEF and GDS that they wrote have the sha256 hashes of the ones that the run began with (2a1939ff9966 and 91ca89af7d40).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 245 s
   PASS  frozen       10 of 10 items passed, 135 s
           note: placement: frozen.except allows 445 changes
   PASS  goals        4 of 4 items passed, 0 s
           note: cells_removed = 445, with no bound
           note: nets_rerouted = 2657, with no bound
   PASS  drc          3 of 3 items passed, 1919 s
   SIGNOFF PASS roif_eco: 32 passed; not applicable: faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - roif, release 1.1 (W4)
     - roif_eco, release 1.2 (W5)
   * - setup / hold slack, worst corner and mode (ns)
     - +0.230 / +0.084
     - +0.225 / +0.065
   * - cells after synthesis
     - 23,273
     - 23,640
   * - cell area (um2)
     - see runs/signoff.csv
     - 656,410
   * - power at the workload (mW)
     - see runs/signoff.csv
     - 151.4
   * - lane utilization at the workload (%)
     - 86.3
     - 86.3
   * - cells added, removed, resized, moved
     -
     - 1,286, 445, 0, 0 (at most 1,500 added, none moved)
   * - nets rerouted
     -
     - 2,657

The frozen check held the ports, the pins' shapes, their order, the die and core, the start's cells in their places and the wires and vias on TopVia1 to TopMetal2 to release 1.1's final top, with the 445 removed cells listed. The equivalence with the synthesized patched RTL and the rtl check against the patched sources passed. The mutant draw of 52 on the patched design left four survivors, the four of record M1 in release 1.1's logic (``roif.sv`` line 963, which was line 950, ``engine_feed.sv:112``, ``sector_engine.sv:229`` and ``trig_fifo.sv:49``); two mutants of the draw fell into the ECO's new logic (the limit's compare and the drop), and both were caught by ``+test=core_reset`` and ``+test=first_access,limit``. The bench's ``bench_`` figures of the limit (discard cycles with ``roi_ready`` high and low, tests per cycle with and without the limit) are recorded with the run.

A1: power at the workload by group, release 1.2
================================================

The next release must take 10% off the block's power at the bench's workload, so the sign-off figures (30.40 mW for the partition in record W4, 151.40 mW for release 1.2's top in record W5) were broken down by the groups that a change can reach. ``scripts/power_groups.tcl`` reads each level's final database with its typical extraction, the typical Liberty of the cells and the SRAM, the functional constraints and the workload dump of the ECO's checks (``build/checks_eco/activity/workload.saif``, the patched bench's ``+test=workload`` on both final netlists). It gives each net's toggle record to every cell pin on it and fails when less than 95% of the leaf cell pins carry it. Every instance falls in exactly one group. The top adds each partition as the partition's own run of this script. The SRAMs' reads, writes and idle cycles come from ``tests/power_monitor.sv``, bound into every ``sram_256x32`` instance in the bench's workload run on the patched RTL.

Both runs cover the leaf cell pins with the workload's activity: 118,877 of 121,165 in the partition (98.1%) and 113,673 of 119,046 at the top (95.5%). The rest are clock-tree pins, which the timer always takes at the clock's own rate. The groups add up to the sum of the timer's instance figures, which lies 0.049 mW above its report total in the partition and 0.036 mW below it at the top.

Breakdown
---------

The sign-off command's groups are set beside the sums of the matching groups below. Its clock figure is compared with the tree and gate copies, its sequential figure with the registers, and its combinational figure with the logic and repair buffers.

.. list-table:: Partition (engine 0), mW
   :header-rows: 1

   * - Group
     - This run
     - Share
     - Sign-off (W4)
   * - clock tree buffers and inverters with their wires
     - 5.600
     - 20.7%
     - clock 8.162
   * - clock gate copies (766)
     - 2.702
     - 10.0%
     -
   * - register clock pins (3,075 registers)
     - 4.368
     - 16.1%
     - sequential 10.166
   * - register data and output
     - 2.419
     - 8.9%
     -
   * - logic: lanes
     - 4.854
     - 17.9%
     - combinational 6.872
   * - logic: pair generation, broadcast, banks, arbiter, control, hit skid, rest
     - 0.589, 0.298, 0.024, 0.018, 0.010, 0.003, 0.000
     - 3.5%
     -
   * - repair buffers (4,681)
     - 1.065
     - 3.9%
     -
   * - SRAMs, six banks
     - 5.199
     - 19.2%
     - macro 5.200
   * - leakage (in the groups above)
     - 0.007
     -
     - 0.007
   * - total
     - 27.10
     -
     - 30.40

.. list-table:: Release 1.2's top, mW
   :header-rows: 1

   * - Group
     - This run
     - Share
     - Sign-off (W5)
   * - clock tree buffers and inverters with their wires
     - 10.250
     - 7.8%
     - clock 12.409
   * - clock gate copies (1,069)
     - 2.518
     - 1.9%
     -
   * - register clock pins (5,825 registers)
     - 9.222
     - 7.0%
     - sequential 16.681
   * - register data and output
     - 0.358
     - 0.3%
     -
   * - logic: ingress, collector, feed, banks, strip, configuration, trigger FIFO
     - 0.173, 0.022, 0.019, 0.010, 0.001, 0.000, 0.000
     - 0.2%
     - combinational 0.437
   * - repair buffers (7,983)
     - 0.215
     - 0.2%
     -
   * - ROI bank SRAMs, four
     - 0.273
     - 0.2%
     - macro 121.870
   * - partitions, four times the partition's run
     - 108.40
     - 82.4%
     -
   * - leakage (in the groups above)
     - 0.009
     -
     - 0.009
   * - total
     - 131.50
     -
     - 151.40

The lanes' logic, the clock trees and the registers' clock pins are the three large groups of the partition. The registers' clock pins were estimated, not taken from the Liberty's arc: each register's clock rate times the internal energy a clock toggle of a held register of the same cell (data and output without a toggle, median of 587 ``sg13g2_sdfrbpq_1``), 0.0107 pJ. Logic is given to the unit of the nearest register, gate or SRAM that it drives, since synthesis flattened every unit but the lanes. The repair buffers' names carry no unit, so they stand as one group.

Why the totals differ
---------------------

The script also writes each instance's figure, which was joined by name with the command's table (``power/instances.tsv`` of W4 and W5). Every group but the registers agrees within 4%: the lanes' logic 4.854 against 4.866 mW, the SRAMs 5.200 against 5.200 mW, the clock tree 5.600 against 5.397 mW. The registers hold the whole difference, 3.38 of the partition's 3.25 mW and 7.10 of the top's own 6.74 mW. A register that never changes shows it plainly: the 30 ``circle_tol`` registers take 3.2 uW each here and 6.5 uW each in the command's table. The cause is the power engine. The script runs in the layout tool, and the command runs OpenSTA. In OpenSTA, ``circle_tol[0]`` of the command's own layout (its ``layout/final.def`` with its typical parasitics and port loads) took 6.381 uW with the command's annotation and 6.304 uW with this project's dump read by ``read_saif``, against 3.2 uW in the layout tool with the same dump. Both read the same Liberty arc (0.0107 pJ for each rise and each fall of the clock pin), so the layout tool counts half the clock-pin energy that OpenSTA counts for a register, and the rest of the groups agree. Savings in this record are therefore given in the command's terms where they come from the registers' clock pins. The dumps are not the cause: the command uses its own workload run (1,382,851.7 ns for W4 on release 1.1's bench, 1,382,985.0 ns for W5), while this run reads the project's dump of 1,382,985.0 ns, and the logic agrees to 0.1%. The scope is the same bench instance, ``dut.u_engine0``. Neither figure includes glitches, since neither simulation has cell delays. At the top the partitions add four times the partition's difference, 13.2 mW, to the top's own 6.7 mW.

Clock gates
-----------

The open share of a gate is the toggles of its copies' gated clocks over the toggles of their clock inputs.

.. list-table::
   :header-rows: 1

   * - RTL gate
     - Open
     - Registers
   * - ``u_bcast.g_copy[0..4].u_copy_gate``
     - 80.3%
     - 48 each
   * - ``u_pair_coeff.u_pipe_gate``, ``u_pair_gen.u_gen_gate``
     - 45.2%
     - 390, 45
   * - ``g_lane[0..4].u_lane`` active and shadow gates
     - 4.7%
     - 71 each
   * - ``u_arb.g_slot[*].g_lane[*].u_entry_gate`` (20)
     - 1.2%
     - 30 each
   * - ``u_arb.g_entry[*].u_entry_gate`` (16)
     - 0.3%
     - 10 each
   * - top: ``eco_clock_gate_*`` (24)
     - 100.0%
     - 73 together
   * - top: ``u_ingress*`` stage gates, ``u_feed*.u_data_gate``
     - 4.7% to 4.9%
     - 33 to 121
   * - top: collector and stage data gates
     - 0.6% to 2.5%
     - 32 each
   * - top: ``u_bank*.g_prefetch[*]`` and the ingress copy gates
     - 0.2%
     - 31 to 33

The 24 gates that the ECO added are never closed, so their 73 registers run as if ungated (0.17 mW with the gates).

Ungated registers
-----------------

A register is ungated when its clock pin sits on a tree net. The partition has 930 of them (4.25 mW, 2.97 mW at the clock pins). 371 of them toggle their data on less than 2% of the edges and take 1.21 mW: ``u_hit_skid.entry`` (70, 0.234 mW), ``u_banks.count`` (54, 0.172 mW), ``u_banks.pair_count`` (34, 0.109 mW), ``u_arb.trip_data`` and ``u_arb.spare_data`` (30 each, 0.098 and 0.097 mW), ``circle_tol`` (30, 0.097 mW), ``u_arb.triplets``, ``z_tol`` and ``radius_ratio``. The broadcast's read registers ``u_bcast.read_word`` (60, 0.303 mW) and the lanes' product and sum registers (``part_xy``, ``det``, ``part_r``, about 0.14 to 0.19 mW a lane each) toggle on 16% to 29% of the edges.

At the top 2,873 of the 2,882 ungated registers hold, and they take 8.99 of the top's own 23.1 mW:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - mW
   * - ``u_sync.counters``
     - 224
     - 0.705
   * - ``strip_engine_cfg``
     - 174
     - 0.552
   * - ``u_ingress0..3.u_pin.entry``, ``u_ingress0..3.u_own_queue.entry``
     - 66 each
     - 0.216 each
   * - ``u_collector.u_chain.entry``, ``u_stage1..3.g_chain.u_up.entry``
     - 66 each
     - 0.211 to 0.213
   * - ``u_feed1..2`` left and right skid entries
     - 66 each
     - 0.211

SRAMs
-----

The monitor counts, for every instance, the reads, the writes, the idle cycles by the level of the write enable, the repeated reads and the reads whose data is never captured. A read is repeated when its address equals that instance's previous read and no write came between, so its word is already at the macro's output. A read counts as captured when its consumer takes the word. The coefficient pipeline takes it from ``hit_banks``'s inner and middle banks when the pair leaves the read stage of ``pair_coeff``. The broadcast takes it from an outer bank into the lane copies (``read_test`` with ``read_set`` of that bank). A ROI bank takes every read into its prefetch buffer two cycles later (``read_d2``). Every one of the 28 instances had each read captured. The run printed the bench's own figures (17.259 tests a cycle, ``BENCH PASS``). Energies are the A_CLK ``when`` tables of the SRAM's typical Liberty: 26.006 pJ a read, 33.450 pJ a write, 0.504 pJ an idle cycle with the write enable high and 0.302 pJ with the read enable high.

.. list-table:: Engine 0, 207,469 cycles
   :header-rows: 1

   * - Bank
     - Reads
     - Repeated
     - Writes
     - Idle
     - Counts x energy (mW)
     - Timer (mW)
   * - inner, set 0 / 1
     - 25,410 / 25,133
     - 23,837 / 23,564
     - 1,573 / 1,569
     - 180,486 / 180,767
     - 0.569 / 0.564
     - 0.539 / 0.534
   * - middle, set 0 / 1
     - 25,410 / 25,133
     - 0 / 0
     - 1,606 / 1,602
     - 180,453 / 180,734
     - 0.570 / 0.564
     - 0.541 / 0.536
   * - outer, set 0 / 1
     - 84,423 / 82,098
     - 0 / 0
     - 1,641 / 1,638
     - 121,405 / 123,733
     - 1.667 / 1.624
     - 1.546 / 1.503
   * - top's ROI banks 0 to 3
     - 4, 484, 794, 948
     - 0
     - as the reads
     - 205,573 to 207,461
     - 0.046 to 0.086
     - 0.047 to 0.083

An inner bank is read once for every pair, and pairs run through the middle hits of one inner hit in turn, so 94% of the inner reads repeat the last one. They take 0.89 mW in engine 0 and 3.76 mW in the four engines (199,789 repeated reads). Engines 1 to 3 give the same pattern, with up to 12% more reads.

Not checked
-----------

The register clock-pin figure is an estimate from held registers, not the Liberty's arc. The SRAM counts come from the RTL, and their energy takes the A_CLK tables alone, without the address and data pins. Only the typical corner was run. Engine 0 stands for every partition. The partition's LEF was not read again, since the top's database holds it. Why the two engines differ on a register's clock pin was not looked into beyond the one instance above.

Commands
--------

.. code-block:: text

   make power-analysis-1.2
   make power-partition POWER_DIR=build/power/bad \
     POWER_SRAM_LOG=build/power/1.2/sram/workload.log POWER_PARTITION_SCOPE=roif_tb/dut

The second run reads the partition at the top's scope and fails, as it should:

.. code-block:: text

   power groups sector_engine: workload activity on 45615 of 121165 leaf cell pins (37.6%; by origin: user 45615, propagated 72820, clock 2288, constant 442), 12535 of 33596 dump nets matched
   MISS the workload covers 37.6% of the leaf cell pins under scope "roif_tb/dut", less than 95.0%
   FAIL power groups sector_engine

The script also failed on a missing dump (``MISS cannot read build/activity/missing.saif``) and on a dump with an unreadable line (``MISS build/power/bad/garbled.saif line 21 can't be read``).

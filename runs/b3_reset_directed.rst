B3: directed runs at the edges of each reset
============================================

Run B3 adds two bench runs, ``+test=run_reset`` and ``+test=first_access``, a reset length for ``+test=reset_min`` and a probe behind the bench (commits fa3265e and 9574b27, on the RTL frozen at d30bad4). Each run times a reset by the logic and not by the input, as the interface specification does (section Clocks and resets): the logic is in reset from the second edge of its own clock after the input falls until the second edge after it rises. The bench keyed three of its judgements to the input instead, which a pulse of one cycle exposed, and now keys them to the logic. On that RTL every run of design.json passes, ``make probe`` fails on two RUN writes, and the workload's lane utilization stays at or above 85% at seeds 2 to 6. On the RTL of the F1 fix (b496fd9), which answers a RUN only once it has acted, ``run_reset`` failed on a fault of the bench's model, and with the model corrected every run and the probe pass (section RUN refused after a reset has begun).

On the RTL of d30bad4 under the sign-off command (``signoff run signoff/roif.toml -j 4 --only lock,design,bench,coverage,mutants``) the twelve runs pass, coverage is 100% of 770 lines and 279 branches, and the mutant draw is caught 27 of 30 over all modules and 18 of 20 in control logic. The five survivors are those that run M1 left standing.

RUN at the start of a core reset
--------------------------------

``run_reset`` sends a RUN with a STATUS read behind it, so that the read returns the state after the write, and lets ``rst_core_n`` fall so that the write handshake lands in each cfg_clk cycle from four before to four after the fall. The offset counts cfg_clk edges from the last cfg_clk edge at or before the fall to the handshake. The fall comes after either clk_core edge of a cfg_clk cycle, the only two phases that the bench's clocks have, so the logic enters reset two or three clk_core edges after the cfg_clk edge. The reset is held 48 clk_core cycles, so that a handshake after its start sees the logic in reset up to the response bound.

The interface accepts RUN only while the clk_core logic is out of reset, and a RUN that acts sets the running bit by the cfg_clk cycle after its response. A core reset then clears the run state, and a status read that overlaps the start of the reset may return each bit as before or as during it. The ports can therefore show the run state only where the reset leaves time for it, and the run checks exactly this:

- a response within 16 cfg_clk cycles of the write handshake;
- SLVERR when the logic is in reset at the handshake;
- OKAY, and the STATUS read shows running, when the logic is out of reset until the read's response;
- either response in between, with SLVERR leaving STATUS stopped and ``hitN_ready`` and ``trig_ready`` low until the reset ends;
- after every placement, STATUS reads 0x2, a new RUN is accepted and an event gives its frame.

The RTL of d30bad4 meets all of it, and the run passes and is listed. The probe (``tests/run_state_probe.sv``, ``make probe``) places the bench under a top that reads the clk_core run state inside the design, which the bench may not do, and judges every RUN: OKAY must set the run state and SLVERR must not. It finds the fault that the port checks cannot. At offset 0, in both phases, the RUN is answered OKAY while its strobe reaches clk_core at the edge at which the logic enters reset, so the run state never sets (``make probe``, four-state simulator):

.. code-block:: text

   probe MISS: RUN answered OKAY at edge 1324, but the clk_core run state never set
   probe MISS: RUN answered OKAY at edge 3882, but the clk_core run state never set
   probe: 38 RUN writes judged, 2 misses

The response follows the write handshake by 2 cfg_clk cycles in every placement. The slave decides one cfg_clk cycle after the handshake from ``~core_rst_n`` as it is then, and the strobe acts one clk_core edge later. ``make probe`` keeps failing until no strobe that the reset cuts is answered OKAY, for example with a response that waits until the core side has acted or refused. The same two placements occur in ``reset_min``'s transfer loop, where the probe also finds them at seeds 1 to 3.

.. list-table:: RUN by offset on the RTL of d30bad4 (Verilator, seed 1); response, STATUS read, run state set (probe)
   :header-rows: 1

   * - Offset
     - Fall after the cfg_clk edge
     - Fall after the edge between
     - Judged at the ports as
   * - -4, -3
     - OKAY, 0x1, set
     - OKAY, 0x1, set
     - out of reset through the read
   * - -2
     - OKAY, 0x1, set
     - OKAY, 0x1, set
     - either
   * - -1
     - OKAY, 0x6, set
     - OKAY, 0x6, set
     - either
   * - 0
     - OKAY, 0x6, **never set**
     - OKAY, 0x6, **never set**
     - either
   * - 1
     - SLVERR, 0x6, not set
     - SLVERR, 0x6, not set
     - either
   * - 2, 3, 4
     - SLVERR, 0x6, not set
     - SLVERR, 0x6, not set
     - in reset at the handshake

In the four-state simulator the run was seen to fail on a copy of ``axi_regs.sv`` whose RUN ignores the core reset: six errors, at offsets 2 to 4 in both phases (``RUN at offset 2 answered 0 with the clk_core logic in reset from its handshake``).

RUN refused after a reset has begun
-----------------------------------

With the F1 fix the RUN at offset 0 is taken, its pulse is lost to the reset, and it is answered SLVERR three cfg_clk cycles after the handshake, so the core reset now begins between the handshake and a SLVERR. ``run_reset`` then failed in both phases on the event after the reset (``make probe``, four-state simulator):

.. code-block:: text

   bench: RUN at offset 0, fall after edge 1330 (a cfg_clk edge): handshake at edge 1330, logic in reset from edge 1332, response 2 after 3 cfg_clk cycles, STATUS 00000006, ports opened 0; reset starts in between
   BENCH ERROR at 9989.0 ns, cycle 1498: frame 4 trigger record 09000011, expected 09000010
   BENCH ERROR at 342735.7 ns, cycle 51415: timed out waiting for frames: beats left 0 0 0 0, triggers left 0, frames expected 1, records in a frame 0

The design is right. Clean is cleared by every clk_core reset, so the opening event 0x09000010 after the reset must be dropped and counted, and 0x09000011 gives the first frame (interface specification, section Event alignment). The design did exactly that. The bench's model applies a RUN at the write handshake and, on SLVERR, restores the clean flag saved there. Here the reset had cleared the flag between the handshake and the response, and the restore set it again, so the model expected a frame for the opening event. A refused RUN is now undone only where no core reset began after its handshake. Otherwise the flag is left as the reset made it. The transfer loop of ``reset_min`` already left the model alone after a core reset, and it passed before and after the change.

.. list-table:: RTL of b496fd9, four-state simulator
   :header-rows: 1

   * - Run
     - Bench before the change
     - Corrected bench
   * - ``run_reset``, seeds 1 to 3
     - fail, 8 errors at each seed
     - pass
   * - ``make probe``
     - BENCH FAIL, 0 misses of 38
     - PROBE PASS, 0 misses of 38
   * - ``reset_min``, ``core_reset``, ``first_access``, seeds 1 to 3
     - pass
     - pass

On the fixed RTL both phases give the same outcome at every offset. From -4 to -1 the RUN is answered OKAY after 3 cfg_clk cycles and sets the run state, with STATUS 0x1 at -4 and -3 and 0x6 at -2 and -1. At 0 it is answered SLVERR after 3 cycles and from 1 to 4 after 2, always with STATUS 0x6 and the run state never set. The run's tally is OKAY/SLVERR 0/6 in reset at the handshake, 2/0 out of reset through the read and 6/4 with the reset in between.

Every run of design.json then passed in the four-state simulator at bench seeds 1 to 3 (36 runs, simulator seed equal to the bench seed). Under the sign-off command (``signoff run signoff/roif.toml -j 4 --only lock,design,bench,coverage,mutants``) the bench passes 16 of 16 items in Verilator, coverage is 100% of 772 lines and 283 branches, and the mutant draw is caught 27 of 30 over all modules (2 more proved equivalent) and 19 of 20 in control logic. Lock was not applicable. The four survivors are in ``roif.sv`` (``idle_delayed``), ``engine_feed.sv`` (``pick_marker``), ``sector_engine.sv`` (``pipe_busy``) and ``trig_fifo.sv`` (``in_valid`` of the bypass).

Accesses in the first cycle after a reset
-----------------------------------------

``first_access`` presents each access in the first cycle of its own clock in which the reset has ended at the logic: an AXI write and a read of ``Z_TOL`` together after ``rst_cfg_n``, and after ``rst_core_n`` a beat on every stream and a trigger, with a RUN and a STATUS read in the first cfg_clk cycle. The bench now also holds ``hitN_ready``, ``trig_ready``, ``roi_valid`` and the AXI ready and response signals low over the logic's whole reset window in every run. Before, it checked the AXI signals only from the third edge after the input fell until the input rose, which leaves out the two edges after the rise.

.. list-table:: Edges are clk_core edges; cfg_clk edges are the even ones
   :header-rows: 1

   * - Reset
     - Logic out of reset from
     - Taken at
     - Outcome
   * - ``rst_cfg_n``, running
     - 596
     - write and read 600
     - SLVERR, read 0 (reset value)
   * - ``rst_cfg_n``, stopped
     - 2044
     - write and read 2048
     - OKAY, read 7 (the write's value)
   * - ``rst_core_n``, release after the cfg_clk edge
     - 1158
     - RUN 1160, beats 1164 to 1167, trigger 1167
     - OKAY, STATUS 0x1
   * - ``rst_core_n``, release after the edge between
     - 1479
     - RUN 1482, beats 1486 to 1489, trigger 1489
     - OKAY, STATUS 0x1

Each AXI access is taken two cfg_clk cycles after the logic leaves reset, since the ready is a register that loads one cycle after the release. A RUN presented in the first cycle is accepted. No beat or trigger is taken before the RUN, and the streams open one after the other from west to east once it acts. The event that the first beats begin is dropped and counted, as after every core reset, and the next one gives its frame. The run's bounds are its own: 4 cfg_clk cycles for an AXI access and 32 clk_core cycles from the RUN's response for a beat. In the four-state simulator it was seen to fail on a copy of ``skid_buffer.sv`` whose ready resets to 1, where two of the failing edges (594 and 596, after the input's rise) fail only the new check. A copy of ``reset_sync.sv`` with one stage passes this run, because the registered ready hides a release one edge early; ``run_reset`` fails on it with wrong frames.

Reset length
------------

``reset_min`` takes the length of every reset from ``+reset_cycles`` (cycles of the reset's own clock, default 4) for both resets from the start, each alone in mid-traffic, both together and the resets in each cycle of a RUN transfer. It ran from the random start (``+verilator+rand+reset+2``) at lengths 1 to 6, each at seeds 1, 2 and 3 (``+verilator+seed+N +seed=N``).

.. list-table::
   :header-rows: 1

   * - Length (cycles)
     - Bench before fa3265e, seed 1
     - Bench of fa3265e, seeds 1 to 3
   * - 1
     - fail, 3 errors
     - pass
   * - 2 to 6
     - pass
     - pass

A one-cycle pulse reached the logic in every case, and every failure came from the bench. With the old bench, a write response given at the edge at which the cfg_clk logic entered reset was counted as unexpected, since the bench had already written the write off when the input rose (``write response 0 without an outstanding write``). With only that fixed, seed 2 failed on a record that left the ROI port at the edge at which the clk_core logic entered reset and was taken as the start of a new frame, and seed 3 on a read response of the random start state at power-up, judged before the pulse had reached the cfg_clk logic. The register-level simulation captures every one-cycle pulse, so these runs cannot show the synchronizer's margin on an asynchronous input. The specified minimum of 4 cycles is unchanged.

Random start state
------------------

The probe prints a few registers before the first clock edge and after the first resets. With ``+verilator+rand+reset+2`` the start state differs from seed to seed, and the first resets clear each of these registers to the same value:

.. list-table::
   :header-rows: 1

   * - Register
     - Seed 1
     - Seed 2
     - Seed 3
     - After the resets
   * - synchronizer stages, core and cfg_clk
     - 10, 01
     - 11, 11
     - 11, 10
     - 11, 11
   * - ``CIRCLE_TOL``, ``Z_TOL``
     - 0b9b7925, a273
     - 2be2667b, 6865
     - 3bd364ea, c454
     - 0, 0
   * - run strobe, write response valid
     - 1, 0
     - 1, 1
     - 0, 1
     - 0, 0
   * - running, drained
     - 0, 0
     - 1, 0
     - 1, 0
     - 0, 1
   * - ``FRAMES`` counter
     - 8ed2a47d
     - d1ec6603
     - 4e9b4a31
     - 0
   * - trigger queue count, engine pass slots
     - 6; 3 0 4 1
     - f; 0 1 5 6
     - d; 1 1 6 0
     - 0; 0 0 0 0

The sign-off command adds ``+verilator+seed+1`` to every run, so its ``reset_min`` always starts from the state of seed 1; without the plusarg Verilator gave one fixed state on two runs. ``core_reset``, ``cfg_reset``, ``reset_min``, ``run_reset`` and ``first_access`` all passed from the random start at seeds 1 to 5 (Verilator seed and bench seed equal).

Workload across seeds
---------------------

``+test=workload`` (200 events) at bench seeds 2 to 6, from the bench of fa3265e:

.. list-table::
   :header-rows: 1

   * - Seed
     - Tests per cycle
     - Lane utilization
   * - 2
     - 17.135
     - 85.7%
   * - 3
     - 17.242
     - 86.2%
   * - 4
     - 17.319
     - 86.6%
   * - 5
     - 17.412
     - 87.1%
   * - 6
     - 17.415
     - 87.1%

The minimum is 85.7% and the mean 86.5%, against the goal of 85%. Seed 1 gives 86.3% (run B2).

Open
----

- Because a core reset clears the run state at once, the interface's promise that an OKAY RUN has acted cannot be checked at the ports, and the overlap rule for STATUS lets every bit read either way. Only the probe checks it, and it passes on the RTL of b496fd9.
- A model fault like the one in section RUN refused after a reset has begun shows only as a wrong frame after the next RUN, because no run compares the model's clean flag with the design's.
- The probe reads ``dut.running``, ``dut.core_rst_n`` and a few registers by their RTL names, so it follows any renaming by hand.
- ``first_access`` applies each reset alone and in an idle block. Both resets together with a first-cycle access, and a core reset in mid-traffic with one, were not run.

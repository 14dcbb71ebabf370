M2: survivors of the partition's mutant draw
=============================================

The partition's whole sign-off run (``signoff run signoff/sector_engine.toml``) passed both mutant bars with 29 of 30 caught over all modules and 16 of 20 in control logic, and left five survivors. The bench runs at the top level with the partition as ``roif_tb.dut.u_engine0`` to ``u_engine3``, so each survivor was traced from its RTL line to the top's ports and held against the interface specification and the plan. Two survivors change what the ports show, and the bench now checks both (commits 97f2972 and bdc9a50). The other three change nothing that the ports show under the specified inputs.

Each new check was run both ways in the simulator and in Verilator: it passes on the unchanged RTL, and it fails on a copy of the RTL with the mutation made by hand. Survivors 94 and 97 were made by hand as a valid flag without reset in every stage, which is the stronger form. Every run passed on it in four states, the core reset, minimum reset, directed and workload runs also from all ones and from a random start, and the dense run from all ones.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Outcome
   * - 16, ``match_arb.sv:165``, bit 17 of the triplet count stuck at 0 at its adder
     - an engine's end-record count, and so the frame's trailer, once one engine reports more than 131,072 triplets in one event
     - caught by ``+test=dense``: a new event with 51 hits per layer at one point in engine 0 gives 132,651 records
   * - 94 and 97, ``pair_coeff.sv:78``, a stage of the coefficient pipeline's valid flag without reset
     - the flag's value from power-up or from before a core reset
     - survives: the value is flushed before it is seen
   * - 98, ``engine_ctrl.sv:140``, the match queue's empty flag left out of the engine's idle
     - the partition's ``stat_idle`` rises while records of the last event still wait in the match queue
     - survives: the top qualifies ``stat_idle`` by its own count of events inside the engine
   * - 109, ``hit_banks.sv:68``, the fill set stuck at 1 in the busy test of a hit's layer bank
     - hits of an event filling set 0 wait for the set-1 bank of their layer, which holds the event being searched
     - caught by ``+test=directed``: a new check that the event behind a long search is taken while that search runs

Survivor 16. The trailer's count is the sum of the engines' end-record counts, so the mutant shows at the ROI port once one engine passes 2^17 triplets in one event. The new event stacks 51 inner, middle and outer hits at one interior point of sector 0, where every test matches at any tolerance. The mutant's trailer then reads the count that restarts after 131,072 (from the simulator's log):

.. code-block:: text

   BENCH ERROR at 1188304.5 ns, cycle 178263: frame 13 (trigger de000020) trailer 0000062b, expected 0002062b

Survivor 109. The plan fills one bank set with event n+1 while the other is searched for event n. At the ports, a stream takes the whole next event, marker included, while its engine still searches the current one. The directed run now sends an event of 16 inner, 16 middle and 64 outer hits per sector (at least 3,328 cycles of search at 5 lanes) with an event of 10 hits per layer behind it, and requires every stream's marker of the second event before the first event's search is half done. It does this twice with one small event in between, so that the second event fills each bank set once. The interface gives no cycle count for this, so the bound is half of the shortest possible search, far from both outcomes. The unchanged RTL takes the last marker 3,376 and 3,356 cycles before the long event's trailer. The mutant passes the first case and fails the second (from the simulator's log):

.. code-block:: text

   bench: event d7000201 behind a search of at least 3328 cycles: last marker taken 3376 cycles before the trailer
   BENCH ERROR at 66110.1 ns, cycle 9917: stream 0: marker of event d7000211 taken at cycle 9893, the long event's trailer at 9916 after a search of at least 3328 cycles

The mutant loses no hit. With fill set 0 the set-1 bank of a layer holds a later event than the set-0 bank, so it is never free while the set-0 bank is busy, and the mutant's test is only the stricter one. It costs throughput: the workload run gives 72.3% lane utilization on the mutant against 86.3% on the unchanged RTL, below the goal of 85%. The bench prints that figure but does not judge it.

Survivors 94 and 97. While the engine is in reset, the next-pass and slot registers that decide the pipeline's hand-over are held at their reset values, so the hand-over is enabled and every stage loads from the stage before it on each edge. The first stage loads the pair generator's valid flag, which is held at 0 by the same reset. An engine stays in reset for at least 4 edges, one for each stage, so no value of the flag outlives a reset of the specified minimum length.

Survivor 98. The top's idle for engine N, which feeds STATUS.drained, also needs the feed's count of kept events inside the engine to be zero. That count falls only when the event's end record reaches the ROI bank. The end record is the last record of an event in the match queue, and no entry of an event exists before its marker has entered the engine, so the count is non-zero whenever the queue holds anything. The run M1 left a survivor of the same kind in ``sector_engine.sv``.

The dense run grew from 45,578 to 178,770 cycles and the directed run by about 6,000. Under ``signoff run signoff/roif.toml --only bench -j 4`` every run passed, and the ten runs took 5.4 s of simulation together (1.7 s for the dense run), within the bench's 40 s.

The same draw was run again with the new bench at commit bdc9a50 (``signoff run signoff/sector_engine.toml --only mutants -j 4``, 161 s). It caught survivor 16 in the dense run and survivor 109 in the directed run, and left 94, 97 and 98.

.. list-table::
   :header-rows: 1

   * - Draw
     - Whole run, before
     - Mutants only, commit bdc9a50
   * - all modules
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%)

Not covered: bits 18 and 19 of an engine's count and its saturation at 1,048,575 need over a million records in one event, about 8 ms of simulation, and no run reaches them. The partition's whole sign-off run was not repeated with the new bench, and the bench was not run on the netlists.

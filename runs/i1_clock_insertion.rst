I1: clock insertion delay for integration
=========================================

The chip's clock tree has to balance the block, and cfg_clk has to arrive in phase with clk_core, but no run had measured either from the block's clock pins. ``scripts/clock_insertion.tcl`` (``make clock-insertion``, commit 3896558) reads the final netlists of run R3 with the parasitics extracted from their final databases, the top flat with its four partition copies, in a timing session of its own for each corner, in the functional mode with the long-life set-up. Each clock port is driven by ``sg13g2_buf_2``, as the constraints set it. For every flip-flop and latch of a clock it reads the clock's arrival from the edge at the port, and lists the SRAM clock pins apart, since they are advanced on purpose (plan, section Clocking). It reads the figures again with the derates removed, which gives the nominal insertion delay.

.. list-table:: Arrival at the registers from the clock pin (ns), minimum / mean / maximum
   :header-rows: 1

   * - Clock pin, sinks
     - Corner
     - Nominal, late
     - Long-life, early
     - Long-life, late
   * - ``clk_core``, 17,754 flip-flops
     - slow
     - 2.534 / 2.693 / 2.842
     - 2.282 / 2.420 / 2.554
     - 2.864 / 3.044 / 3.213
   * -
     - fast
     - 1.083 / 1.145 / 1.206
     - 0.970 / 1.025 / 1.079
     - 1.219 / 1.289 / 1.359
   * - ``clk_core``, 28 SRAM clock pins
     - slow
     - 2.153 / 2.200 / 2.287
     -
     - 2.433 / 2.485 / 2.584
   * -
     - fast
     - 0.913 / 0.939 / 0.974
     -
     - 1.027 / 1.055 / 1.096
   * - ``cfg_clk``, 298 flip-flops
     - slow
     - 2.481 / 2.521 / 2.567
     - 2.231 / 2.264 / 2.304
     - 2.802 / 2.848 / 2.899
   * -
     - fast
     - 1.106 / 1.126 / 1.147
     - 0.992 / 1.008 / 1.024
     - 1.244 / 1.266 / 1.289

The slow corner's late arrivals of ``clk_core`` are those of the project's skew check on the same run (2.864 to 3.213 ns over the flip-flops, run R3).

The worst slack of the paths between the two clocks, with the long-life set-up, gives the phase window of cfg_clk at its pin against clk_core at its own. A later cfg_clk adds to the setup slack of the paths into cfg_clk and takes from their hold slack, and the other way round for the paths into clk_core.

.. list-table:: Crossing slack (ns)
   :header-rows: 1

   * - Corner
     - clk_core to cfg_clk, setup / hold
     - cfg_clk to clk_core, setup / hold
     - cfg_clk may lead by
     - cfg_clk may lag by
   * - slow
     - 2.174 / 0.564
     - 2.326 / 0.288
     - 0.288
     - 0.564
   * - fast
     - 4.744 / 0.136
     - 4.713 / 0.134
     - 0.134
     - 0.136

Both corners together leave cfg_clk 0.134 ns to lead and 0.136 ns to lag clk_core at the pins, set by hold at the fast corner. The script fails when the window closes at a corner, and on a missing input or an unknown corner:

.. code-block:: text

   MISS no corner typ, only slow and fast
   FAIL clock insertion typ

Each corner's session took about 6 seconds. The shift mode was not measured, since both clocks then run at 40 ns in one phase from the tester.

D1: static drop at the workload's activity
==========================================

The project's drop check had only run at the timer's default activity, and gave 0.285% and 0.312% (VDD and VSS) in the partition and 0.261% and 0.197% at the top (run R3). The sign-off command gave 0.042% and 0.132% for the two levels (run W1), up to seven times less, and no record said why. The command computes power from the bench's workload run on the final netlist, with every pin annotated from that run and the clocks at the SDC's period (``signoff help layout``, section power), and takes the drop at that power (section ir). The project's check already accepted a workload dump (``CHECK_ACTIVITY`` and the scope variables of scripts/layout_checks.mk), but had never been given one.

Activity
--------

``make workload-activity`` (commit 47caab0) runs the bench's ``+test=workload`` on the final netlists of both levels of run R3, with the kit's cell models and no cell timing, and the simulator writes the toggle counts of every net under ``roif_tb.dut`` as SAIF (12 MB). The run took 10 minutes 15 seconds at three threads and printed the same figures as the sign-off's own workload run:

.. code-block:: text

   FIGURE triplet_tests_per_cycle 17.259
   FIGURE cycles 207446
   bench: test workload seed 1, 200 frames checked, 5199 records, 0 errors
   BENCH PASS

A first run of the check on that file gave 27.2 mW and 0.238% / 0.302% in the partition, close to the default figures. The timer's SAIF reader matches pins only, and the simulator names nets, so only the partition's 142 ports were annotated (``Annotated 142 pin activities``) and the activity inside was propagated from them as by default. Nothing in the check's output showed it. The check now gives each net's record to the cell pins that drive it, states the share of driving cell pins that carry the workload's activity, and fails below 95% (commit 3896558). It failed, as it should, on the RTL workload's SAIF, whose names the netlist does not have, and on the final netlist's SAIF read for the partition at the top's scope, where only the generated net names that both netlists share matched:

.. code-block:: text

   MISS the workload dump covers only 97 of 34662 driving cell pins under scope "roif_tb/dut/u_engine0"
   MISS the workload dump covers only 11424 of 34662 driving cell pins under scope "roif_tb/dut"

Results
-------

``make check-ir-workload`` (engine 0 standing for the partition, the top with the partition's power on each copy) against the default run of ``make layout-checks``, both on run R3's databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Default activity (R3)
     - Workload, ports only
     - Workload, every driving pin (D1)
     - Sign-off command (W1)
   * - partition power (mW)
     - 73.8
     - 27.2
     - 27.0
     - 30.27
   * - partition drop, VDD / VSS
     - 0.285% / 0.312%
     - 0.238% / 0.302%
     - 0.133% / 0.173%
     - 0.042% / 0.040%
   * - top power, partitions included (mW)
     - 433.2
     -
     - 130.2
     - 149.8
   * - top drop, VDD / VSS
     - 0.261% / 0.197%
     -
     - 0.261% / 0.172%
     - 0.132% / 0.078%
   * - partition and top, VDD / VSS
     - 0.546% / 0.509%
     -
     - 0.393% / 0.345%
     -

The command reports the worse rail as its figure (run W1). Its VSS figures are read from its ir logs of the same runs.

Why the figures differ
----------------------

The default activity gives every input and register output 0.1 transitions per cycle and propagates it through the logic, so the lanes' product arrays switch far more than on the workload. In the partition the combinational power falls from 34.5 mW at the default to 6.8 mW on the workload and the sequential power from 25.4 to 6.8 mW, while the clock tree (9.4 and 8.2 mW) and the SRAMs (4.5 and 5.2 mW) hardly change. The power is 2.7 times the workload's.

The drop falls less than the power, because at the workload's activity the worst node of every rail is a large clock-tree buffer, whose current is the clock's at either activity: the partition's VDD at ``clkbuf_2_1__f_clk_core`` (394.3, 834.9) and its VSS at ``clkbuf_1_0_0_clk_core`` (565.7, 551.5), and the top's VDD at ``clkbuf_leaf_0_clk_core`` (1043.8, 366.2), in the channel between partitions 0 and 1. The top's VDD figure is therefore 3.13 mV at both activities. The four engines' activities give 27.0 to 28.4 mW and the same drop to within 0.01 mV, so engine 0 stands for the partition.

At the same workload the two tools agree on the power of single instances (``clkbuf_1_0_0_clk_core`` 78.3 uW in the project's check, 72.3 uW in the command's ``power/instances.tsv``) and the partition's total is 11% lower in the project's check. The remaining factor of about three in the partition and two at the top lies in the grid model. The project's check gives a mean drop over the partition's VDD nodes of 0.068 mV, below the command's average of 0.112 mV, while its worst node is three times the command's. The difference therefore sits at the worst nodes, the clock buffers, and not in the bulk of the grid. The two grid models were not compared further, since the command's check is the sign-off and is not taken apart here.

The project's figures stay the larger ones at either activity, so the check keeps judging the shares with them. On the workload the partition uses 0.173% of its 2.0% and the block 0.393% (VDD) and 0.345% (VSS) of the 3%. ``make signoff`` now runs the check at both activities.

Not covered
-----------

Glitch power is left out, since the simulation has no cell timing, as in the command's run. The drop is taken at the typical corner only. The resistance along the partition's TopMetal1 straps is still left out (record C1, section Weaknesses).

Commands
--------

.. code-block:: text

   make workload-activity
   make check-ir-workload
   make check-ir-sector_engine CHECK_DIR=build/checks_bad CHECK_ACTIVITY=rtl_workload.saif sector_engine_ACTIVITY_SCOPE=roif_tb/dut/u_engine0
   make check-ir-sector_engine CHECK_DIR=build/checks_bad CHECK_ACTIVITY=build/activity/workload.saif sector_engine_ACTIVITY_SCOPE=roif_tb/dut

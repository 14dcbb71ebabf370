F1: RTL freeze
==============

The RTL is frozen at commit d30bad4, the last change under ``rtl/``. Runs R2 and R3 found nothing that calls for another RTL change: both levels close setup and hold at every corner from the layout alone, the bench passes with coverage of 100% of lines and branches, and the partition's whole sign-off run on R3 passed. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit.

The outline that 62% partition utilization gives, from the floorplan scripts on the synthesized netlists of the frozen RTL (run R3, routed utilization 62.5%):

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - ``sector_engine``
     - 1,002.72
     - 1,323.00
     - 1.327
   * - ``roif`` (die)
     - 4,169.76
     - 1,655.64
     - 6.904

The top's die is 2.52 times as wide as it is high. The four partitions stand in a row with plain channels of 39.84 um between them, and the top's strip of 4,169.76 um runs along the south edge below them.

L1: technology LEF of the kit and of the platform
=================================================

The long-life set-up derives the trunk rule from the kit's own technology LEF, while the layout, its extraction and the sign-off command read the copy in the installed flow's platform for this kit (record E1). Nothing had compared the two. ``scripts/lef_agreement.tcl`` (``make check-lef``, commit 549ad14) now does, on every layer that the trunk and the two grids use: Metal1 to TopMetal2 and the five cuts between them. For each layer it compares the type, direction, pitch, width, maximum width, spacing, spacing table, enclosure and resistance, and for each cut the generated via rule (enclosures, cut size, cut spacing, resistance), matched by its cut layer since the two files name these rules apart.

The two agree on 94 of the 98 properties, on all of Metal4 and Metal5 among them, which the trunk rule reads (width 0.20 um, spacing table from 0.21 um, so 0.40 um and 0.42 um for the trunk). They differ in four, which the script lists as known, each with its reason, and it fails on any other difference and on a listed one that no longer differs:

.. list-table::
   :header-rows: 1

   * - Layer or rule
     - Kit
     - Platform
     - Why it does not reach the trunk or the grids
   * - TopMetal1 pitch
     - 3.28 um
     - 2.28 um
     - a track pitch, and no signal is routed on TopMetal1; both grids set their own strap pitch (37.80 um and 25.20 um)
   * - TopMetal2 spacing table
     - 5.0 um between lines wider than 5 um over more than 50 um (TM2.bR)
     - none
     - the layout's tools do not see the rule, so the grid keeps TopMetal2 at 4 um and the project measures the rule on the GDS (``make check-tm2-roif``)
   * - generated TopVia1 arrays
     - enclosure 0.10 um on Metal5, 0.42 um on TopMetal1
     - 0 um on Metal5, 0.61 um on TopMetal1
     - the layout draws the platform's arrays, and the final GDS of both levels passed the kit's DRC deck (run W1)
   * - generated TopVia2 arrays
     - enclosure 0.50 um on both layers
     - 0.50 um on TopMetal1, 0.55 um on TopMetal2
     - as for TopVia1

A plain ``diff`` of the two files shows no further difference beyond these, the names of the two generated top via rules, the spelling of four comments, and a wire extension of 0.10 um on Metal2 in the platform's copy. Capacitance, thickness, antenna and density rules are left out of the script, and the diff shows that they agree today. The extraction rules are the platform's, and ``cmp`` finds them the same file as the copy in the kit's own flow set-up.

The script was run on three changed copies in a scratch folder, and failed on each:

.. list-table::
   :header-rows: 1

   * - Changed copy
     - Line printed
     - Outcome
   * - platform LEF with Metal5's width 0.21 um
     - ``MISS Metal5 WIDTH differs: kit 0.2, platform 0.21``
     - FAIL, exit 1
   * - kit LEF with Via4's resistance 22 ohm
     - ``MISS Via4 RESISTANCE differs: kit 22, platform 20``
     - FAIL, exit 1
   * - kit LEF with TopMetal1's pitch 2.28 um, as the platform's
     - ``MISS TopMetal1 PITCH is listed as a known difference but agrees``
     - FAIL, exit 1

On the installed files it prints:

.. code-block:: text

   lef agreement: 98 properties of 13 layers and 6 via rules, 94 the same, 4 different, 4 of them known
   PASS lef agreement

A missing file fails with ``MISS cannot read``. The check runs first in ``make ci``.

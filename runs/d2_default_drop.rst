D2: static drop at the default activity, releases 1.3.1 and 1.4.1
=================================================================

Run R9 found the top's own static drop at the timer's default activity about doubled in both grades (VDD: 0.158% to 0.323% from release 1.3 to 1.3.1, 0.328% to 0.637% from release 1.4 to 1.4.1), while the drop at the workload's activity moved by under 0.03 points, and left the cause open. This record finds it. No layout or design file changed.

Method
------

Four final tops, each read as the drop check reads it (typical corner, the timer's default activity, no partition timing view):

- releases 1.3 and 1.4 from fresh clones of their commits (``make lp-route`` at f62ec27, ``make g165-route`` at 732f93a; top DEF 9becd8179edf and 1399ff9b18bf, as in record REL5);
- releases 1.3.1 and 1.4.1 from the clone of commit 8e5dde8 that ran the release run's ``make signoff`` (top DEF 603f1de0e542 and 5ec2d7fee298, as in run R9).

On each, ``scripts/power_units.tcl`` (commit e387635, the script of ``make power-units-roif``) wrote the top's own power by the timer's groups and each cell's power and place, and ``scripts/ir_share.tcl`` wrote the drop and its voltage table. Both read the flow's typical parasitics (``8_final.typ.spef``) in place of the check's own extraction, through the scripts' variables. ``scripts/power_compare.py`` compared the cell tables of each pair. The toggle rates below were read from the timer (``get_property`` of a pin's activity) in the same sessions' setting, on the product registers of ``u_ingress3``'s left edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, default activity
     - 1.3
     - 1.3.1
     - 1.4
     - 1.4.1
   * - top's own power, four SRAMs included
     - 130 mW
     - 143 mW
     - 168 mW
     - 189 mW
   * - sequential / combinational / clock groups
     - 46.9 / 45.8 / 22.1 mW
     - 50.0 / 55.9 / 21.9 mW
     - 56.5 / 68.7 / 25.7 mW
     - 61.4 / 85.9 / 25.0 mW
   * - the 264 edge product registers of the four ``hit_ingress`` units
     - 7.49 mW
     - 10.72 mW
     - 14.57 mW
     - 19.54 mW
   * - their gated clock (``u_ingress3``, left edge): toggles a second, duty
     - 1.97e8, 0.184
     - 2.72e8, 0.267
     - 2.45e8, 0.202
     - 2.88e8, 0.258
   * - mean toggle rate of the 44 product registers' data inputs
     - 1.42e9 /s
     - 1.99e9 /s
     - 2.39e9 /s
     - 3.28e9 /s
   * - top's drop, VDD / VSS, flow's parasitics
     - 0.158% / 0.148%
     - 0.296% / 0.249%
     - 0.328% / 0.362%
     - 0.637% / 0.578%
   * - worst VDD node
     - ``clkbuf_2_0__f_clk_core``, (1981, 239) um
     - ``_31999_``, (2461, 283) um, beside ``u_ingress3``'s left-edge product registers
     - ``u_ingress3.g_left_edge.x_ey[13]``, (2540, 230) um
     - ``remap11551``, (1499, 109) um, beside ``u_ingress1``'s left-edge product registers

The cell tables' rise, 13.0 mW (1.3 to 1.3.1) and 21.4 mW (1.4 to 1.4.1), lies in the south band where the ``hit_ingress`` units' products stand. The tiles of 250 um that rose most:

.. code-block:: text

   1.3 to 1.3.1: x 1250 y 0 +2.83, x 2250 y 250 +2.76, x 750 y 0 +2.66, x 2000 y 250 +2.07, x 1500 y 250 +1.88, x 1250 y 250 +1.83 mW
   1.4 to 1.4.1: x 1250 y 0 +7.34, x 2250 y 250 +5.96, x 2000 y 0 +2.64, x 1500 y 250 +2.63, x 1250 y 250 +2.12, x 1000 y 0 +1.80 mW

Cause
-----

The third run-control mend puts a multiplexer on the product operands, selected by ``refresh = open & ~was_open``, and adds ``refresh`` to the product gate's enable (``hit_ingress``). In the timer's default estimate, the inputs' default toggle rate propagates through the logic and the registers, so the run state toggles too: ``was_open`` toggles 9.3e7 times a second in release 1.3.1's estimate, 0.62 times a ``clk_core`` cycle. So in that estimate ``refresh`` switches often, the product registers are clocked more often (duty 0.184 to 0.267, and 0.202 to 0.258), and the multiplexer passes changes from two words, which raises the multipliers' estimated toggle rate by about 40%. The multipliers and product registers are dense beside the worst node, so the top's own drop there doubles. While the block runs, ``open`` and ``was_open`` stay high and ``refresh`` is high for one cycle after each RUN, so the workload's activity sees none of this (run R9: drop within 0.03 points). The rise is an artefact of the default estimate on the new term, and both drops stay far under the top's share of 1.0% and the 3% in total.

Not done
--------

The check's own extraction was not used here; its figures for the same tops are run R9's (0.158%, 0.323%, 0.328% and 0.637% at VDD). The toggle rates come from one unit's left edge. No change was made to the design or the layout for this finding.

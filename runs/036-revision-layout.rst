Run 036: revision 2 layouts with the reviewed spare cells
=========================================================

This run builds both blocks from scratch on the RTL of revision 2, which carries
the ECO ``min_pivot`` and the revision field, with the spare cells, the revision
tie cells and the checks as the specification now gives them after review
findings B1 to B8. Both blocks went through ``make finish eco`` with four threads
each, side by side, and then through the floorplan, spare, route, macro clock,
own and equivalence checks.

Spare mix and clock domains
---------------------------

Every cluster now has an AO332x1 as a read data leg. The two logic-region
clusters whose centre lies within 40 um of the core's west edge are
register-block clusters, with six flops, four AO32x1 and five INVx1. Their
``sdfh_0`` to ``sdfh_3`` are on ``cfg_clk``. The west strip's cluster of ``cfu``
has ``sdfh_0`` and ``sdfh_1`` on ``cfg_clk``, and every other spare flop, those of
the channels included, is on ``clk``. The insertion script tells the cluster
kinds apart by the rectangle that holds the centre, so it still serves both
blocks.

From the floorplan log of ``cfu``::

   [INFO FLW-0133] spare cells: 34 clusters (3 with flops on cfg_clk), 1240 cells, 139.1 um2, 1.07% of the standard cells
   [INFO FLW-0134] utilization 65.68% without the spare cells and 66.06% with them

Supplies and dont_touch
-----------------------

The insertion script now runs ``global_connect`` before it sets ``dont_touch``,
and the pre-floorplan hook connects VDD and VSS of the eight revision tie cells
before it marks them. That hook runs two steps ahead of the grid, so it adds its
own two global connections for ``u_revision`` cells and stops if a supply pin is
still open.

We first ran the floorplan of ``cfu`` with main's hooks on the new netlist. No
ODB-0383 and no other message of a skipped cell appeared in the floorplan or
grid logs, and the database showed every supply pin connected, although the
revision tie cells had ``dont_touch`` from the first step and the spares before
``global_connect``. Our layout tool connects such cells anyway. The new order
keeps the flow correct where that does not hold. On the final databases of this
run:

.. list-table::
   :header-rows: 1

   * - cells
     - ``cfu``
     - ``cfu_lanes4``
   * - revision tie cells, VDD and VSS connected, ``dont_touch``, FIXED
     - 8 of 8
     - 8 of 8
   * - spare and tie cells, VDD and VSS connected, ``dont_touch``, FIXED
     - 1,240 of 1,240
     - 1,096 of 1,096

Spare flops and the clock tree
------------------------------

The spare flops are no longer marked at insertion. The clock tree hook marks
them by name once the tree stands::

   [INFO FLW-0136] spare flops kept: 140

Before that, their FIXED place and the exclusions by name of the scan swap, the
stitching, the flop copies and power recovery held them, and the spare check
found all of them unchanged on the placed DEF. On the clock tree DEF and the
final DEF every spare flop hangs on a leaf net of its own domain.

Revision tie cells
------------------

After global placement each open tie cell is put onto its twin, detailed
placement sets the two side by side, and the hook after detailed placement fixes
all eight. The pairs ended 0.3 to 0.7 um apart in ``cfu`` and 0.3 to 1.7 um in
``cfu_lanes4``, centre to centre, all of them west of x = 17 um.

Checks
------

The spare check now counts each kind per cluster by cluster kind and requires
each spare flop's CLK on its own domain, on the root net when placed and on a
leaf net after the tree. It also requires VDD and VSS of every spare, tie and
revision cell on the supply nets, and each revision bit's two cells FIXED and
within 3 um. The eight revision cells are always required. The floorplan check
holds die and core to ``DIE_AREA`` and ``CORE_AREA`` of the flow configuration,
prints the synthesized netlist's utilization at that outline, and follows the
chains through the spare flops too, failing if any of them is on a chain.

Bad inputs, on copies of the placed DEF of ``cfu``::

   removed: spare_c05_nand2_1, exit 1
     FAIL: spare_c05_nand2_1 was removed
   moved: spare_c05_sdfh_0, exit 1
     FAIL: spare_c05_sdfh_0 moved from (50.976, 40.770) R0 to (51.516, 41.310) R0
   open: spare_c05_ao32_0, exit 1
     FAIL: spare_c05_ao32_0/B2 is open
   pulled: u_regs.u_revision.g_bit\[0\].u_high, exit 1
     FAIL: revision bit 0 has its tie cells 5.24 um apart, more than 3 um
   unpowered: spare_c05_nand2_0, exit 1
     FAIL: spare_c05_nand2_0/VDD is not on a power net
   spare_faults: the check failed on each of 5 bad inputs

``DESIGN=cfu_lanes4`` failed the same five ways. A copy of the placed DEF of
``cfu`` with the die of the new netlist's own outline failed the floorplan check
(exit 1)::

   FAIL: die area is 0.000 0.000 398.844 99.711 um, the flow configuration gives 0.000 0.000 400.032 100.008

The pins on the north edge failed with it, since they no longer lie on that edge.

Figures
-------

Timing is the ECO stage's last report (flow parasitics, both corners in one
session). Utilization at the floorplan counts the scan-swapped netlist, taps and
macros over the fixed core. Cells leave out fill, taps and decaps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfu``
     - ``cfu_lanes4``
   * - synthesized cells and area
     - 78,768, 11,528.3 um2
     - 66,215, 9,655.5 um2
   * - synthesized cells and macros over the fixed core
     - 61.76%
     - 62.31%
   * - utilization at floorplan, without and with the spares
     - 65.68%, 66.06%
     - 66.10%, 66.47%
   * - utilization placed and final
     - 66.9%, 68.7%
     - 67.5%, 68.9%
   * - clusters (ordinary, register block, strip)
     - 34 (31, 2, 1)
     - 30 (28, 2, 0)
   * - spare cells and tie cells, area
     - 930 and 310, 139.1 um2
     - 822 and 274, 123.0 um2
   * - spare flops on ``cfg_clk`` and ``clk``
     - 10 and 130
     - 8 and 116
   * - share of the standard-cell area, placed and final
     - 1.05%, 1.00%
     - 1.09%, 1.05%
   * - worst distance to a cluster centre, placed and final
     - 28.60, 28.63 um
     - 28.23, 28.23 um
   * - flop copies
     - 4
     - 37 (32 of them the even write data)
   * - setup at SS
     - +12.8 ps
     - -41.9 ps (TNS -4,658 ps)
   * - hold at FF
     - +8.5 ps
     - +9.9 ps
   * - cells and hold buffers, final
     - 90,620 and 3,590
     - 76,749 and 3,462
   * - global route, track use and overflow
     - 18.0%, none
     - 20.1%, one M6 edge one track over its adjusted capacity
   * - router violations
     - 0
     - 0

The flop copy stage picked other registers than on the old RTL, so the
``[[retimed]]`` lists of both sign-off configurations now name this run's copies.

Check results
-------------

.. list-table::
   :header-rows: 1

   * - check
     - ``cfu``
     - ``cfu_lanes4``
   * - floorplan, placed and final
     - pass, pass
     - pass, pass
   * - spare, placed and final
     - pass, pass
     - pass, pass
   * - router violations and slack
     - pass (+12.9 ps)
     - fail, 280 setup violations, worst -42.6 ps
   * - macro clock slew
     - pass (21.5 ps at TT)
     - pass (20.4 ps at TT)
   * - per-stage slack
     - pass (+13.2 ps, spread 110.4 ps)
     - fail (lane multiply stage 1 at -41.5 ps, eight more stages negative)
   * - fanout, Vt share, scan shift (16 chains)
     - pass
     - pass
   * - equivalence, copies equivalence
     - exit 0, pass
     - exit 0, pass
   * - spare check on bad inputs
     - fails on all 5
     - fails on all 5

Setup of cfu_lanes4
-------------------

``cfu_lanes4`` misses setup. The worst paths run from a macro's read data into
lane 1's multiplier. Five macro gates of bank 1, 4 and 5 hang on
``clknet_4_0__f_clk``, a BUFx4 with eight loads and a 170 ps slew, and their
macro clock pins arrive up to 27 ps after the registers' mean instead of ahead of
it::

   [INFO FLW-0054] registers' mean arrival 327.1 ps, macro clock pins within 77.2 ps of 50 ps before it

To tell the new RTL from the new spare flow, we ran ``cfu_lanes4`` again from
the same netlist with main's flow scripts (the old mix, with the spare flops
marked at insertion):

.. list-table::
   :header-rows: 1

   * - ``cfu_lanes4``, revision 2 RTL
     - main's spare flow
     - this run
   * - spare and tie cells, area
     - 1,020, 114.6 um2
     - 1,096, 123.0 um2
   * - worst setup after detailed placement
     - -34.9 ps
     - -90.9 ps
   * - worst setup after the clock tree hook
     - -38.4 ps
     - -60.9 ps
   * - largest distance of a macro clock pin from 50 ps before the registers
     - 56.3 ps
     - 77.2 ps
   * - setup at SS after the ECO stage
     - -21.3 ps (TNS -614 ps, 49 endpoints)
     - -41.9 ps (TNS -4,658 ps, 280 endpoints)
   * - hold at FF after the ECO stage
     - +9.3 ps
     - +9.9 ps

The rolled-in RTL alone already misses setup on ``cfu_lanes4``, where the
released layouts had +2.1 ps (release 1.1) and +2.3 ps (the ECO ``min_pivot``)
in the flow. The new mix and flow move the placement and the tree
and lose a further 21 ps. ``cfu`` is not affected.

Not checked
-----------

- Setup of ``cfu_lanes4``, which fails as above and needs its own fix before
  sign-off.
- A whole sign-off run, and sign-off's grid and LVS checks on these layouts.
- The trial metal-only changes of the specification (a 4-bit enabled register
  with its read leg, and revision 3), which are not part of this revision.
- The leakage of the new mix in sign-off's power analysis.

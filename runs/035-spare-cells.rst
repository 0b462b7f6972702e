Run 035: spare cells in the base layout
=======================================

The next full-layer revision of ``cfu`` and ``cfu_lanes4`` must carry spare cells,
so that later metal-only changes can be made with them. The floorplan stage now
inserts them once the taps and the grid stand (``flow/spares.tcl``, run as the grid
step's closing hook). It takes the standard-cell area from the core, the macros and
their halo, lays out clusters by the 30 um rule, and places each cluster FIXED on
free sites around its centre. Every input is tied low by a TIELOx1 of the cluster,
eight inputs at most to a tie cell, outputs stay open, and each spare flop's clock
joins the root net of its domain. Spare cells, tie cells and tie nets are marked
dont_touch, and the record ``spare_cells.tsv`` goes to the results folder of the
flow variant. We ran both blocks through placement, then through ``make finish``
and ``make eco``, and rebuilt the released layouts from commit 81e93c7 beside
them for comparison. The RTL is unchanged.

Clusters
--------

A cluster holds 26 spare cells (4 SDFHx1, 3 INVx1, 1 INVx2, 2 each of NAND2x1,
NOR2x1, AND2x2, OR2x2, AO32x1 and BUFx2, 1 each of AO22x1, OAI22x1, AO21x1,
OA21x2, XOR2x1 and BUFx4) and 8 tie cells for its 61 tied inputs, 3.82 um2 in all.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfu``
     - ``cfu_lanes4``
   * - logic region under the macro row
     - 395.712 x 49.150 um, 12 x 2 clusters
     - 377.460 x 44.830 um, 11 x 2 clusters
   * - channels
     - 8 of 10.000 x 44.000 um, one cluster each
     - 8 of 9.716 x 44.000 um, one cluster each
   * - end strips beside the macro row
     - 6.046 and 6.146 um wide, one cluster each
     - none, the row fills the core's width
   * - clusters
     - 34
     - 30
   * - clusters with two flops on ``cfg_clk``
     - 4
     - 3
   * - cells (spares and tie cells)
     - 884 and 272
     - 780 and 240
   * - area
     - 129.9 um2
     - 114.6 um2
   * - share of the standard-cell area, floorplan / placed / final
     - 1.00 / 0.97 / 0.94%
     - 1.06 / 1.03 / 0.99%
   * - worst distance of a cell to a cluster centre, placed / final
     - 28.60 / 28.60 um
     - 28.22 / 28.21 um
   * - leakage at TT, a cluster / all
     - 33.0 nW / 1.12 uW
     - 33.0 nW / 0.99 uW

The leakage is taken from the kit's LVT Liberty at TT, in the state that the ties
hold (inputs low, the flop's QN high, its clock averaged over both levels). It is
about 0.05% of the 2.1 mW of leakage in the sign-off power of either block.

From the floorplan log of ``cfu``::

   [INFO FLW-0130] spare clusters: 12 x 2 in 395.712 x 49.150 um at (2.160, 4.050)
   [INFO FLW-0130] spare clusters: 1 x 1 in 6.046 x 44.000 um at (2.160, 53.200)
   [INFO FLW-0133] spare cells: 34 clusters (4 with flops on cfg_clk), 1156 cells, 129.9 um2, 1.00% of the standard cells
   [INFO FLW-0134] utilization 65.88% without the spare cells and 66.23% with them

Later stages
------------

Scan swap and stitching, the flop copy stage and power recovery skip ``spare_*`` by
name, and the ECO stage stops if a spare has lost its dont_touch mark. The remaining
steps (buffer removal, the repairs, the tree builder, detailed placement and its
mirroring, routing, fill) leave FIXED cells under dont_touch alone. The spare check
passed on the placed, clock-tree, routed and final DEF of ``cfu`` and on the placed
and final DEF of ``cfu_lanes4``. The tree builder took the spare flops as sinks and
put them on leaf nets of their domain's tree (``clknet_leaf_195_clk`` for cluster
10, for example), so they are balanced like the registers.

The ECO ``min_pivot`` on the ``cfu`` layout with spares first stopped: it hangs each
new flop on the clock and scan enable nets of the nearest swapped flop, which was a
spare, whose scan enable is a tie net under dont_touch. Had the net been free, the new
flop would have lost its scan enable. ``flow/min_pivot.tcl`` now takes no spare flop as
such a neighbour, and keeps spare cells and tie nets under dont_touch when it releases
the start point. The ECO then added its 247 registers and 658 gates as on the release,
routed with no violation at +8.5 ps of setup in the flow (+10.4 ps on the release,
run 029), and every own check and the spare check passed on its layout (per-stage
slack +10.3 ps, spread 62.8 ps). On ``cfu_lanes4`` it routed clean at +0.5 ps and
passed the spare check too.

The floorplan check and the scan shift check counted the spare flops as scan flops
outside every chain (136 in ``cfu``), so both now leave out ``spare_*`` there. The
fanout, Vt share and per-stage slack checks and the flop copy merge needed no
change: spare outputs drive nothing, and the spares are LVT cells like any other.

Before and after
----------------

Both layouts without spares are the released ones, rebuilt by the scripts of commit
81e93c7. Their figures equal those of run 029 before the ECO. Timing is the ECO
stage's last report (flow parasitics, both corners in one session).

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfu`` without
     - ``cfu`` with
     - ``cfu_lanes4`` without
     - ``cfu_lanes4`` with
   * - utilization at floorplan (cells, taps, macros)
     - 65.88%
     - 66.23%
     - 65.74%
     - 66.08%
   * - utilization after detailed placement
     - 67.0%
     - 67.3%
     - 67.0%
     - 67.3%
   * - setup at SS
     - +11.4 ps
     - +14.4 ps
     - +2.1 ps
     - +0.5 ps
   * - hold at FF
     - +9.5 ps
     - +9.8 ps
     - +6.7 ps
     - +9.4 ps
   * - cells moved to RVT by power recovery
     - 17,317
     - 16,985
     - 15,455
     - 14,705

The utilization at floorplan counts the scan-swapped netlist, which is why it
stands above the 62.0% that sets the outline. The spares move the placement a
little everywhere, and the slack moves with it. ``cfu_lanes4`` loses 1.6 ps of
setup at SS, which stays positive in the flow, and its release met sign-off at
+3.0 ps with a flow figure of +2.1 ps.

On the final layouts every own check passes (``FINAL=release``): per-stage slack
(``cfu`` worst +14.5 ps, spread 59.3 ps; ``cfu_lanes4`` +1.9 ps, 74.6 ps), fanout,
Vt share, scan shift (16 chains), floorplan, router violations and macro clock slew.
The equivalence check proves the final netlist of ``cfu``, spares included, equal to
the RTL (exit 0).

Revision tie cells
------------------

The RTL with the revision field is not yet on this branch, so a copy of the
synthesized netlist of ``cfu`` took four tie cells with the revision names: bit 0
with an unloaded TIEHIx1 on a net of its own and a TIELOx1 on one flop input, bit 1
with a TIEHIx1 whose output has no net and a TIELOx1 on two flop inputs. We ran the
floorplan step on it with and without ``flow/floorplan_pre.tcl``, which sets
dont_touch on every ``*u_revision*`` instance of a tie master:

.. list-table::
   :header-rows: 1

   * - trial cell
     - without the hook
     - with it
   * - ``g_bit[0].u_high``, unloaded net
     - removed by dead-logic removal
     - kept
   * - ``g_bit[0].u_low``, one load
     - replaced by a new tie cell by tie fanout repair
     - kept, same net
   * - ``g_bit[1].u_high``, no net
     - kept
     - kept
   * - ``g_bit[1].u_low``, two loads
     - replaced by two new tie cells
     - kept, both loads

Both steps honour dont_touch on the instance. The same mark on the nets cannot be
used, because the scan swap then fails to join a rebuilt flop's input to such a net,
so the hook marks the cells only. Taken on through placement, the four cells
kept their names and connections, but global placement left both open ones 237 um
from their bits, near the middle of the strip. ``flow/global_placed.tcl`` now moves
each open tie cell beside the loaded one before legalization, and in a second trial
placement both sat within 1 um of it. The spare check, which the trial netlist
obliges to look for all eight revision cells, failed only on the four missing
ones (bits 2 and 3).

Bad inputs
----------

``make spare-check-faults`` edits three copies of the placed DEF and requires the
check to fail on each with the expected message. On the placed ``cfu``::

   removed: spare_c05_nand2_1, exit 1
     FAIL: spare_c05_nand2_1 was removed
   moved: spare_c05_sdfh_0, exit 1
     FAIL: spare_c05_sdfh_0 moved from (50.976, 40.770) R0 to (51.516, 41.310) R0
   open: spare_c05_ao32_0, exit 1
     FAIL: spare_c05_ao32_0/B2 is open
   spare_faults: the check failed on each of 3 bad inputs

``DESIGN=cfu_lanes4`` failed the same three ways. A missing DEF or record stops the
check with a failure, and a record cut off in the middle fails as well.

Not checked
-----------

- The revision tie cells on the real RTL. The trial shows the hooks at work, and
  the check requires the eight cells once the synthesized netlist names
  ``u_revision``.
- A whole sign-off run. Sign-off's placement, structure, electrical, clocks and
  constrained checks pass on the ECO stage's layout of ``cfu``.
- The equivalence check of ``cfu_lanes4``, and the leakage in sign-off's own power
  analysis.

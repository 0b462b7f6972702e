Four-lane derivative, placement by the plan
===========================================

Run 022 failed sign-off by 7.8 ps at SS on macro paths that the placement of run
021 had made long: the accumulator and row tail sat at the west end, lane 0 east
of its banks, and the write-back registers at the centre drove the write data of
every macro. This run changes the placement only. The RTL (frozen at 2e5d00c),
the outline and `cfu`'s layout are as before.

Cause
-----

We dumped the globally placed design of run 021 (``3_3_place_gp.odb``), gave each
unnamed cell the unit of most of its neighbours one net away, as the layout picture
does, and summed the connections between units, each net counted as a clique with
weight 1/(pins - 1). The row tail and lane 0, all their cells:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area
     - median x, run 021
     - strongest connections (weight)
   * - reciprocal square root
     - 4,725
     - 673 um2
     - 35 um
     - subtractor (80), rest of the row tail (84), sequencer (4.5)
   * - scaler
     - 1,431
     - 243 um2
     - 66 um
     - subtractor (611), macros' write data (about 50 over all banks)
   * - subtractor
     - 2,394
     - 332 um2
     - 74 um
     - scaler (611), accumulator at x = 193 um (163)
   * - lane 0
     - 6,822
     - 1,088 um2
     - 99 um
     - tree level 1 (112), bank 0 and 4 macros (151)

The reciprocal square root is a fifth of the row tail and connects only to the rest
of it, and the scaler and subtractor pull mainly on each other. Nothing ties the
chain to the centre more than to the empty west end, where the placer's spreading
left it; the status registers next to the register port (x = 5 to 20 um) took the
rest of that room. Lane 0 then found its place east of the row tail, under pairs 4
and 1 (median x = 99 um, against bank 0's macros at 2 to 49 um). The scan order
plays no part: chains are stitched after global placement.

Fix
---

- ``flow/lanes4/regions.tcl`` (before global placement) puts the tree, half-sum
  adder, accumulator, row tail, write-back and sequencer with its delay lines in
  one placement region, as the plan places them. Its registers are found by
  hierarchy and its unnamed logic by connection, 19,913 cells and 3,206 um2 in all.
  The region is centred on the border between lane 1's and lane 2's banks (x =
  190.8 um), spans the rows under the macro row, and is as wide as the cells need
  at the placement density of 0.60: 133.6 to 248.0 um.
- The placer closes a region to every other cell, buffers of the repair steps and
  the clock tree included. A first try that kept the region to the end lost 310 ps
  in detailed placement, because the resizer's buffers on the row tail's nets were
  pushed outside. ``flow/lanes4/global_placed.tcl`` therefore removes the region
  after global placement, before the flop copies.
- The even half of the write data leaves the write-back registers, which sit at
  the centre and drive a macro in every channel. ``FLOP_COPY_HALVES`` has the
  flow's copy stage split these 32 registers by the strip's halves and place each
  half's register at the centroid of its loads, so each drives only the eight
  macros of its half. A try with the scaler's output register split as well lost
  92 ps, because its input cone stayed at the centre; it was dropped. The odd half
  comes straight from that register and met timing.

``cfu`` sets neither variable; its placed DEF from the current scripts is
identical to release 1.0's (run 020), byte for byte apart from the header.

Results
-------

``make DESIGN=cfu_lanes4 eco THREADS=8`` (commit 86f4bd6): placement 52 s, the
whole flow to the ECO's GDS 3 min 24 s.

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - run 023
   * - lane 0 / 1 / 2 / 3, median x of the cells at global placement
     - 99 / 155 / 264 / 355 um
     - 48 / 103 / 289 / 343 um
   * - row tail and accumulator, median x
     - 35 to 193 um
     - 177 to 228 um
   * - setup WNS / TNS at placement, ideal clocks (flow)
     - -29.9 ps / -396 ps
     - -21.5 ps / -554 ps
   * - setup WNS after the ECO stage (flow)
     - -4.0 ps
     - +2.1 ps
   * - hold WNS after the ECO stage, FF (flow)
     - +9.4 ps
     - +6.7 ps
   * - flop copies
     - 7
     - 39 (32 of them the even write data)
   * - hold buffers in the final netlist
     - 2,886
     - 2,659 (``cfu``: 3,231)
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - placed utilization
     - 66.7%
     - 68.2%
   * - bank 0 read data to its registers, mean / longest
     - 58.5 / 85.1 um
     - 43.1 / 63.2 um
   * - even write data register to its farthest macro, mean / longest
     - 259.3 / 345.8 um
     - 121.3 / 183.8 um

The wire figures are from ``scripts/macro_wires.tcl`` (``make macro-wires``) on each run's final
database: Manhattan lengths summed over the cells between register and macro pin.

Sign-off's slack and electrical checks alone on the ECO layout (``signoff run
signoff/cfu_lanes4.toml --only slack,electrical``, 6 min) passed every item but one:
setup +3.0 ps at SS, hold +9.6 ps at FF, 13 of 13 electrical items. The one failure
was the pending row of run 022, which no longer fails. The own checks on the same
layout all passed: route check (+2.1 ps, 0 violations), floorplan, per-stage slack
(worst +2.9 ps in lane multiply stage 1 at lane 0, spread 61.1 ps), fanout (0 over
24), Vt (LVT 23.4%, RVT 76.6%, SLVT 0%), scan shift (16 chains), macro clock slew
(21.5 ps at TT), equivalence with the copies merged back (exit 0) and the copy
region (proved). The three pending rows of the derivative were removed.

Still thin: lane multiply stage 1 at lane 0 has 2.9 ps by the per-stage check. The
layout picture (``doc/img/cfu_lanes4_layout.png``) shows lanes 1 and 2 pushed
about 35 um away from the centre by the region, which costs them nothing yet.

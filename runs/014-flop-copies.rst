Flop copies after global placement
==================================

Run 013 passed sign-off, but the project's fanout check failed on its final
layout: 6 flop outputs over 24 loads, worst 35 at ``u_status.count_reset[0]``.
Eight rounds of register copies in the RTL (run 012) had not converged, because
synthesis decides how many gates each bit drives.

Cause
-----

The count was not only set by synthesis. On the placed design of run 013 four
outputs were over 24 (worst 28). The timing repair after the clock tree then
rebuilt 1,354 cones of logic, and the rebuilt cones hung new gates on some flops:
``u_status.count_reset[0]`` went from at most 24 loads on the placed design to 35,
and ``u_subtract.y[278]`` to 25. Routing and the ECO stage changed nothing more.

Fix
---

- ``flow/flop_copies.tcl`` runs after global placement, ahead of the scan
  stitching (``flow/global_placed.tcl``). Every flop over 24 loads, counted
  through buffers and inverters as the fanout check counts them, gets copies on
  its own clock, data and scan-enable nets. The loads are split by region
  (south of the macro row, or one channel), then by halving, into groups of at
  most 24. The flop keeps the group nearest to it and each copy is placed at its
  group's centroid weighted toward late loads (setup slack at SS). The latest
  quarter of the loads then moves to the nearest driver with room. The stage
  writes ``flop_copies.rpt``.
- The repairs after it keep the logic (``SKIP_PIN_SWAP``, ``SKIP_GATE_CLONING``
  in the flow, the same options in the ECO stage's repair), so no flop gets new
  loads.
- The equivalence check gave no answer on the netlist with copies (see
  Equivalence below), so ``make equivalence`` proves the netlist with the copies
  merged back and ``make copies-equivalence`` proves the copy step.

The first version had three faults that a review of the stage found on planted
cases (design review D5 to D7: a copy's data pin left open, a second round
stopped on a taken name, a group spanning a macro). Commit 7a1867b fixed them,
and the planted cases were run again. The frozen netlist gives the same four
copies before and after that fix.

Result
------

The frozen netlist at 8 threads (variant ``dup``, commit 7a1867b), through the
ECO stage::

  [INFO FLW-0082] flop copies, round 1: 4 flop outputs over 24 loads
  [INFO FLW-0082] flop copies, round 2: 0 flop outputs over 24 loads
  [INFO FLW-0085] flop copies: 4 copies added, report in .../flop_copies.rpt
  [INFO FLW-0061] ECO after, slow corner: setup WNS 15.0 ps, TNS 0.0 ps, hold WNS 31.9 ps, TNS 0.0 ps
  [INFO FLW-0061] ECO after, fast corner: setup WNS 224.9 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - register
     - loads, flop and copy
   * - ``u_accumulator.u_add.stage2_shift[7][4]``
     - 10 and 18
   * - ``u_row_tail.take_odd[1]``
     - 11 and 14
   * - ``u_rsqrt.idle[17]``
     - 12 and 13
   * - ``u_subtract.y[52]``
     - 11 and 14

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - this run
   * - flop outputs over 24 loads, final layout
     - 6 (worst 35)
     - 0 (worst 24)
   * - setup after the tree's repair, flow
     - +18.4 ps
     - +5.9 ps
   * - setup after ECO, flow parasitics, SS
     - +17.2 ps (before recovery)
     - +15.0 ps
   * - hold after ECO, flow parasitics, FF
     - +7.0 ps
     - +8.9 ps
   * - per-stage slack, worst and spread
     - +17.3 ps, 89.7 ps
     - +15.3 ps, 107.0 ps
   * - scan chains, floorplan, route, macro clock slew
     - pass
     - pass

Without rebuilt cones the repair after the tree ends lower (+5.9 ps against
+18.4 ps), and routing brings it back to +15.0 ps. The stage spread grew to
107.0 ps (limit 120), with the subtractor's second stage the least critical.
The flow from placement through the ECO stage took 7 min 49 s.

Equivalence
-----------

The equivalence check proved run 013's netlist in about 30 s in mode replace.
With the four copies it gave no answer (exit 2), listing the copies as
registers without a partner, in mode replace (600 s), in mode settled, which its
help names for copied registers (1,200 s), in mode reset with both resets held
(1,114 s), and with the merged netlist among its hints (600 s). The proof is
therefore split:

- ``scripts/merge_copies.py`` merges each copy back into its original, after
  checking that both take CLK and SE from the same source. The equivalence check
  proves that netlist equal to the RTL (exit 0).
- ``scripts/copy_region.py`` cuts the part that the copies touch (61 cells)
  from the final and the merged netlist, after checking that the two match cell
  by cell outside it, and Yosys and ABC prove the regions sequentially
  equivalent with ``scan_en`` held low (under 10 s). A first try on the whole
  netlists (35,196 registers in the miter) had not finished after 20 minutes.

The open check failed, as it must, on the final netlist with the copy of
``u_subtract.y[52]`` taking the data net of ``y[51]`` ("Output 0 of miter was
asserted in frame 1") and with that pin open. The merge step failed on the copy
moved to a ``cfg_clk`` leaf ("differ in the source of CLK").

Not run here: the whole sign-off run, which follows in run 016.

Four-stage accumulator, reset trees and register copies
=======================================================

Two of the project's checks failed on the layout of run 007: per-stage slack
(the accumulator's loop register at +628.8 ps against a worst stage of
+30.6 ps on the routed design) and flop fanout (206 outputs over 24 loads on the
placed design, worst 791 at the core reset synchronizer).

Cause and fix
-------------

- The accumulator interleaves four rows, so its loop holds four register ranks,
  but the adder had three stages. The fourth rank only carried the sum back. The
  accumulator's adder now has four stages (classify and swap, align, add and
  leading-zero count, normalize and round). Reads fall on even cycles and
  writes on odd ones, so the row path needed an odd length, and the subtractor
  took a fourth stage too. The row latency went from 23 to 25 (limit 26). The
  worst turnaround stayed 53 and the tile time went from 7,522 to 7,532 cycles.
- Resets now fan out through a register tree, one register per unit and one
  more level in the store and the engine. Registers whose value is written
  before it is used lost their reset.
- Every register that the placed design showed over 24 loads got copies in the
  RTL, each copy driving one bank, lane, part of a bus or part of a table.

The fanout list changed with each synthesis, because the mapping moves loads
between bits, so we went round seven times (outputs counted on the routed ECO
layout unless marked placed):

.. list-table::
   :header-rows: 1

   * - layout
     - RTL change
     - outputs over 24
     - worst
   * - run 007
     - none
     - 206 (placed)
     - 791, core reset synchronizer
   * - 1
     - reset trees, copies in the store, lanes, tile out, FP adders and
       sequencer, four-stage accumulator
     - 29 (placed)
     - 58, the engine's cycle parity
   * - 2
     - parity copy a lane, scaler operand in two halves
     - 43
     - 37, ``issue_valid``
   * - 3
     - ``issue_valid`` copy a bank column, scaler operand in quarters, row-tail
       reset registers
     - 5
     - 68, the write-back's ``write_valid``
   * - 4
     - ``write_valid`` copy a bank column, two ``err_valid`` copies, seed
       table in halves, two copies of the reciprocal square root's product
     - 4
     - 30, an accumulator shift copy
   * - 5
     - eight shift copies in every adder, a second cycle counter, seed table
       in quarters
     - 4
     - 38, the seed table's quarter select
   * - 6
     - separate copy for the quarter select, idle selects a nibble, a copy of
       the row column for the slot sums
     - 2
     - 36, the quarter select
   * - 7
     - ten shift copies, the quarter select split by entry bits
     - 10
     - 30, the second cycle counter
   * - 8 (frozen)
     - nine shift copies, the slot from the first counter, a copy of the row
       column for the stream comparisons
     - 6
     - 35, ``u_status.count_reset[0]``, which no round had touched

From the third round on the count stayed between 2 and 10 and the worst between
30 and 38 loads, and each round's misses were in registers that the round
before had left under 24. Copies in the RTL alone do not converge, because
synthesis decides how many gates a register bit drives. We froze the RTL at
round 8. What remains needs a duplication step after placement that works on the
netlist as synthesized, and an equivalence check that accepts its copies. The
check of the routed netlist gave no answer on a netlist with one register
copied by hand (``tools/README.rst``, Equivalence), so that step is not in the
flow yet.

Per-stage slack on the routed ECO layouts (SS, the flow's SPEF, propagated
clocks):

.. list-table::
   :header-rows: 1

   * - layout
     - worst stage (ps)
     - best stage (ps)
     - spread (ps)
   * - run 007
     - +30.6
     - +628.8 (accumulator loop)
     - 598.2
   * - 1
     - +24.7
     - +74.8 (subtract stage 2)
     - 50.1
   * - 2
     - +13.9
     - +130.6 (rsqrt multiply stage 3)
     - 116.7
   * - 4
     - +13.0
     - +114.7 (subtract stage 2)
     - 101.8
   * - 5
     - +19.3
     - +128.7 (rsqrt multiply stage 3)
     - 109.3
   * - 6
     - +14.5
     - +71.8 (subtract stage 2)
     - 57.2
   * - 7
     - +22.9
     - +115.1 (accumulator stage 2)
     - 92.1
   * - 8 (frozen)
     - +17.3
     - +107.0 (rsqrt multiply stage 3)
     - 89.7

The spread moves by tens of picoseconds from one synthesis to the next, and the
second layout came within 3.3 ps of the 120 ps limit. The stage that stands out
is a multiplier's last stage whose cells the floorplan's repair had already put
in RVT, so the power recovery could not take more from it.

Other figures of these layouts: routed setup +12.5 to +24.3 ps from the flow at
SS, no router violation, the synthesized netlist at 77,298 to 79,408 cells. The
equivalence check of the routed netlist passed on each, and the floorplan, Vt,
scan shift, route and macro clock slew checks passed on each where they ran.

Not checked
-----------

- The design review of the change (C1 to C4 in the review table) was done on the
  documents and the RTL. Its finding C2, the register-only loop stages at
  LANES = 4, stays open because only LANES = 8 is laid out.

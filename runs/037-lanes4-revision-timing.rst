Run 037: setup of cfu_lanes4 on revision 2
==========================================

Run 036 left ``cfu_lanes4`` at -41.9 ps of setup after the ECO stage, with 280
endpoints over. This run finds the cause in the clock tree and rebuilds the layout
from the clock tree stage, on run 036's netlist and placement. Nothing that
``cfu`` reads has changed.

Cause
-----

The worst paths start at a macro's read data and end in lane 1's multiplier
(lane multiply stage 1). Grouped by start and end on run 036's ECO database, the
two largest groups were::

   -42.0 ps  130 endpoints  g_buffer[0].g_bank[5] -> g_lane[1].u_multiply.stage1_partial
   -28.2 ps   75 endpoints  g_buffer[1].g_bank[4] -> g_lane[0].u_multiply.stage1_partial

Lane b reads banks b and b + 4, and both banks are clocked late. The tree builder
had made ``clkbuf_4_0__f_clk`` a BUFx4 at (74.5, 78.3) um for three leaf buffers
close to it. Moving each macro gate one level up its branch then hung five gates
on that net (banks 1, 4 and 5 of buffer 0, banks 1 and 4 of buffer 1), with wires
out to the channels as far as x = 162.5 um. The net grew to 50 fF, and the buffer
ran at 170 ps of slew::

   8   50.1  170.4   99.4  280.4 ^ clkbuf_4_0__f_clk/Y (BUFx4_ASAP7_75t_L)
   1    1.3   12.9   63.8  344.2 ^ u_store.g_buffer[0].g_bank[5].u_gate.g_strong.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)

The five macro clock pins arrived 6.5 to 27.2 ps after the registers' mean
instead of ahead of it, so the move cost them time where it was meant to gain
some. The registers below the three leaf buffers were late for the same reason.
With the worst miss over 4% of the period, the repairs at the tree and at global
route gave up early (run 036 ended global route at -56.6 ps), and paths inside
the multipliers and the row tail stayed at -10 to -26 ps too.

Fix
---

After the gates move, the driver of every tree net that took a gate becomes a
BUFx12. ``flow/clock_tree.tcl`` does this only where ``MACRO_GATE_DRIVER`` names
the buffer, and only ``flow/lanes4/config.mk`` sets it, so ``cfu`` is built as
before. In this run it changed two drivers::

   [INFO FLW-0057] macro gate nets: 2 drivers made BUFx12_ASAP7_75t_L
   [INFO FLW-0054] registers' mean arrival 325.0 ps, macro clock pins within 38.7 ps of 50 ps before it

The second one, ``clkbuf_4_2__f_clk``, was a BUFx8 at 71 ps. Its upsizing brings
the registers below it, tree level 1 among them, about 9 ps earlier. We kept it,
because the rule is simpler and the repair absorbed it.

Before and after
----------------

Timing is the flow's timer with both corners in one session: placement estimates
at the tree and at global route, and the flow's parasitics of the routed design
after it. Cells leave out fill, taps and decaps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 036
     - run 037
   * - macro clock pins against the registers' mean, SS
     - -31.1 to +27.2 ps
     - -31.3 to -11.3 ps
   * - setup after the clock tree hook
     - -60.9 ps
     - -55.7 ps
   * - setup after global route
     - -56.6 ps
     - -0.7 ps
   * - setup of the routed design
     - -42.6 ps
     - +3.8 ps
   * - setup at SS after the ECO stage
     - -41.9 ps (TNS -4,658 ps, 280 endpoints)
     - +3.8 ps (TNS 0)
   * - hold at FF after the ECO stage
     - +9.9 ps
     - +9.9 ps
   * - per-stage slack, worst and spread
     - -41.5 ps, fails
     - +4.3 ps (lane multiply stage 2), 103.7 ps
   * - hold buffers in the final netlist
     - 3,462
     - 2,994
   * - cells, final
     - 76,749
     - 76,462
   * - design area, final
     - 23,110 um2
     - 23,094 um2
   * - utilization placed and final
     - 67.5%, 68.9%
     - 67.5%, 68.9%
   * - global route, track use and overflow
     - 20.1%, one M6 edge
     - 20.0%, one M6 edge
   * - router violations
     - 0
     - 0

The gain hardly shows at the tree stage. There the repair starts in both runs
from the ``tout_ready`` paths into ``u_tile_out.head_select_q`` at -134 ps and
leaves them near -45 ps. At global route, run 036's repair began at -65.2 ps on
bank 5 into lane 1 and stopped after one pass at -56.6 ps, since the repair goes
no further on a miss over 4% of the period. This run's began at -59.2 ps, reached
-14.0 ps in its first pass and -0.7 ps in the passes that followed.

The flop copy stage runs during placement, so its 38 copies of 37 registers are
those of run 036, and the ``[[retimed]]`` list stands.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - router violations and slack, routed and ECO stage
     - pass (+3.79 ps and +3.84 ps, 0 violations)
   * - macro clock slew
     - pass (20.5 ps at TT, 28.5 ps at SS)
   * - floorplan, placed and final
     - pass, pass
   * - spare, placed and final
     - pass, pass (worst distance 28.23 um)
   * - per-stage slack
     - pass (+4.3 ps, spread 103.7 ps)
   * - fanout, Vt share (SLVT 0%), scan shift (16 chains)
     - pass
   * - equivalence with the copies merged back
     - exit 0
   * - copies equivalence
     - pass

Not checked
-----------

- A whole sign-off run, or sign-off's slack check alone, on this layout. The
  margin of +3.8 ps in the flow is close to release 1.2's +2.3 ps, which
  signed off at +2.9 ps.
- Lane 1 still has the least lead. Its banks 1 and 5 lead by 15.8 and 11.3 ps,
  because their gates sit 40 to 90 um from the driver at x = 74.5 um, against
  20 to 31 ps for the other banks. The worst path at global route was bank 5 into
  lane 1's multiplier (-0.7 ps).
- ``cfu``, which does not set ``MACRO_GATE_DRIVER``, was not rebuilt.

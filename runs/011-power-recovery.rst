Power recovery after routing
============================

The per-stage slack check on the routed layout of run 007 (SS, the flow's SPEF,
propagated clocks) put every stage between +30.6 and +149.3 ps except the
accumulator's loop register at +628.8 ps. Three multiplier last stages were 108 to
119 ps above the worst stage, close to the 120 ps limit. The design review's rule
for such stages is to take the slack back as power.

We added a power recovery step to the ECO stage (``flow/power_recovery.tcl``).
Combinational LVT cells that are not on a clock net become their RVT twins, which
have the same footprint and pins, so no wire is touched. Rounds swap every
candidate whose worst path slack is at least the margin (60 ps) plus 400, 250,
160, 100, 60 and 30 ps. Afterwards every swapped cell whose paths fell below the
margin, or below the slack before recovery where that was lower, goes back to LVT,
until none is left. The ECO stage's record of touched nets ignores a Vt change, so
no net is routed again for it.

Trial on the run 007 layout
---------------------------

A session of OpenROAD read the routed DEF and SPEF with LVT and RVT Liberty at SS
and ran the step (375 s at 4 threads):

::

  Power recovery: 70866 LVT candidates, margin 60 ps, setup WNS 30.6 ps
  Power recovery: 14333 cells at 460 ps or more, setup WNS 30.6 ps
  ...
  Power recovery: 4725 cells at 160 ps or more, setup WNS -26.9 ps
  Power recovery: 3960 cells at 120 ps or more, setup WNS -77.2 ps
  Power recovery: 6055 cells at 90 ps or more, setup WNS -77.2 ps
  Power recovery: 2460 cells back to LVT, setup WNS 18.0 ps
  Power recovery: 25 cells back to LVT, setup WNS 30.7 ps
  Power recovery: 50171 cells RVT, setup WNS 30.7 ps (30.6 ps before)

RVT is about 30% slower than LVT at SS, so the rounds below 160 ps take paths
negative before the undo pass brings them back.

.. list-table::
   :header-rows: 1

   * - stage
     - before (ps)
     - after (ps)
   * - worst stage
     - +30.6 (lane multiply 1)
     - +26.8 (lane multiply 2)
   * - lane multiply stage 3
     - +119.3
     - +57.3
   * - rsqrt multiply stage 3
     - +149.3
     - +80.2
   * - scale stage 3
     - +138.4
     - +140.5
   * - accumulator loop register
     - +628.8
     - +616.7

Every stage but the loop register came within 114 ps of the worst. The loop
register has no logic to slow down, which is why the accumulator became a
four-stage adder (run 012).

Mixed Vt through sign-off
-------------------------

The flow was then run again on the same RTL with RVT loaded (variant ``rvt``, 4
threads), through the ECO stage. The first ECO run stopped at the filler step
(``DPL-0050 No fillers found for RVTN``) and the GDS merge found no layout for the
RVT cells. Both needed the RVT files that the platform adds when RVT is named in
``ASAP7_USE_VT``, which the configuration now does. With ``--only drc,lvs,slack``
sign-off passed on that layout:

::

  PASS  lvs          7 of 7 items passed, 281 s
  PASS  slack        42 of 42 items passed, 953 s
  PASS  drc          3 of 3 items passed, 1944 s
  figures: period_ns=0.833 setup_slack_ns=0.019635 hold_slack_ns=0.004804

So LVT and RVT cells side by side break no rule that a stock block does not, and
the routed netlist with RVT cells was proven equal to the RTL (62 s).

Not checked
-----------

- The trial read SS only. In the ECO stage both corners are loaded, and the slack
  of a cell is its worst over both.
- Leakage before and after was not compared on this layout. The whole sign-off
  run of run 013 gives the power of the final layout.

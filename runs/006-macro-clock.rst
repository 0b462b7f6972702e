Macro clock gates on the register tree
======================================

Every macro clock pin sits behind its own ICGx8DC gate, and the tree builder puts a BUFx12
behind each gate. The builder balances the gates like registers, so with the stock tree
the macro clock pins came 12 to 21 ps after the registers' mean arrival at the slow
corner. The plan wants them about 50 ps before it, for the 50 ps hold at the macro inputs
and for the read path. Netlist of commit 6fb4457, variant ``pd``, clock tree step only.

Attempts
--------

Latencies are at the slow corner, midway between early and late, as the port budgets
count them, and are given against the registers' mean.

.. list-table::
   :header-rows: 1

   * - attempt
     - macro clock pins (ps)
     - registers' mean (ps)
     - what went wrong
   * - gates taken off the clock before the tree, hung on the nearest tree net of the
       right arrival (40 um, then 120 um)
     - +80 to +135, then -59 to +100
     - 314 to 338
     - the upper levels run through the logic region, 50 um and more from the
       channels, and their long new wires slowed the nets they hung on
   * - each gate moved two levels up its branch
     - -5 to -71
     - 343
     - same loading, upper nets shared by up to seven gates
   * - the same, moved again each round (four rounds)
     - -57 to -165
     - 423
     - every round loaded the upper nets more, and the tree ran away
   * - a BUFx2 per gate at the driver two levels up
     - -28 to +48
     - 321
     - long wire behind a weak buffer, the lead falls with distance
   * - each gate moved one level up, to its leaf buffer's input
     - -15 to -34
     - 328
     - kept

The single level moves the gates onto nets near them, so the registers' latency is
unchanged (328.2 ps before and after) and the macros keep a lead of 15 to 35 ps. That
falls short of 50 ps. A closer lead needs a delay per gate that the tree's levels (40 to
50 ps apart) do not give, which is left open. After timing repair the step reports::

  [INFO FLW-0054] registers' mean arrival 328.2 ps, macro clock pins within 35.2 ps of 50 ps before it
  [INFO RSZ-0032] Inserted 3599 hold buffers.
  worst slack max 22.85
  worst slack min 9.82

against 4,265 hold buffers, +19.9 ps setup and +9.5 ps hold with the stock tree.

Macro clock slew
----------------

``scripts/macro_clock_slew.py`` reads a DEF in OpenROAD at TT and at SS, with the SPEF
beside a routed DEF or placement estimates for a placed one, prints the slew at every
macro clock pin and exits 1 when one is over 60 ps at TT (review finding R10). A routed
DEF without parasitics fails, because OpenROAD's own extraction finds no wire in the
router's DEF.

.. list-table::
   :header-rows: 1

   * - design
     - TT (ps)
     - SS (ps)
     - pins over 60 ps
   * - clock tree, ``4_cts.def``
     - 20.1 to 21.6
     - 28.1 to 29.5
     - 0 of 16
   * - routed, ``6_final.def`` with ``6_final.spef``
     - 19.8 to 21.0
     - 27.8 to 28.9
     - 0 of 16
   * - bad input, the buffers behind the gates made HB1xp67
     - 225.2 to 228.7
     - 348.5 to 355.3
     - 16 of 16, exit 1

The bad input is a copy of the clock tree DEF in which the masters of the 24 buffers
behind the clock gates were changed by sed. It gives the R10 case of a weak driver on the
25 fF pin.

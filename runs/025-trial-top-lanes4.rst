Trial top with cfu and cfu_lanes4
=================================

We built a trial top, ``cfu_mixed``, with one ``cfu`` block (``u_west``) and one
``cfu_lanes4`` block (``u_east``), from the two blocks' hand-off views alone, as run
018 did with two ``cfu`` blocks. ``make trial-top TOP_DESIGN=cfu_mixed``, with
``TOP_VIEWS`` naming release 1.0's views, ran at commit 681fb9b in 32 s on 4 threads.
A first run at commit 7277844 on the derivative's views of run 021 gave the same
layout figures, and a repeat of that run into a fresh folder gave the same DEF and
timing reports, byte for byte.

The views were:

- ``cfu``: release 1.0's views of run 020 (``cfu.lef`` sha256 ``8cf8fe61``), read
  unchanged. ``scripts/check_views.py --design cfu`` passed on them against run
  020's layout.
- ``cfu_lanes4``: ``make DESIGN=cfu_lanes4 views`` on the layout of run 023, which
  run 024 signed off (DEF sha256 ``11e61e95``, LEF ``c95cab0a``). Its check passed.
  The SS functional model gives ``clk`` a minimum period of 830.7 ps, within the
  833 ps period.

Names
-----

Every view of the derivative carries its own name: ``cfu_lanes4.lef`` (macro
``cfu_lanes4``), ``cfu_lanes4_func_ss.lib`` and the other three models (library
``cfu_lanes4_func_ss`` and so on, cell ``cfu_lanes4``), ``cfu_lanes4.v`` (module
``cfu_lanes4``), ``cfu_lanes4.spef`` (design ``cfu_lanes4``), ``cfu_lanes4.gds`` (top
cell ``cfu_lanes4``), ``cfu_lanes4_pins.csv`` and ``cfu_lanes4_func.sdc`` and
``_shift.sdc``. ``cfu``'s views were built again with the renaming in place and came
out byte for byte as before.

The trial read both LEFs in the layout, check and timing sessions, both models of a
corner in each timing session, and both netlists in each flat session, with no
warning of a duplicate cell, library or module. The two GDS share 192 cell names
(standard cells, fakeram_256x64 and 11 via cells). A KLayout script, not kept,
compared them shape by shape and found the same geometry in both for every one, so
the two files can be merged into one library. Their top cells differ.

Layout
------

The east block is 18.252 um narrower and 4.563 um lower than the west block. It
starts on the 0.576 um track pitch after the 10.656 um gap, as the east block of
``cfu_pair`` did, and sits centred in the strip, rounded down to the same pitch
(1.728 um above the west block's south edge and 2.835 um below its north edge).

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfu_pair``, run 018
     - ``cfu_mixed``
   * - die
     - 831.456 x 129.960 um
     - 813.204 x 129.960 um
   * - east block origin
     - 421.056, 14.976 um
     - 421.056, 16.704 um
   * - signal nets routed
     - 1,268 of 1,268
     - 1,268 of 1,268
   * - router violations, wiring faults, OpenROAD's rule check
     - 0, 0, 0
     - 0, 0, 0
   * - signal wire
     - 23,643 um
     - 24,824 um
   * - east block's side nets
     - 22 to 98 um
     - 19.4 to 99.8 um
   * - east block's tile in and tile out nets
     - 15.0 um
     - 17.9 and 16.7 um
   * - M7 supply straps, without a V7 array
     - 76, 0
     - 74, 0

::

  [INFO FLW-0033] u_west (cfu) at 10.368, 14.976 um
  [INFO FLW-0033] u_east (cfu_lanes4) at 421.056, 16.704 um
  [INFO FLW-0032] die 813.204 x 129.960 um, strip from y 14.976 um, gap 10.656 um
  [INFO FLW-0044] placed 1268 top pins, 118 side pins of u_east fed from the gap
  [INFO FLW-0053] 74 M7 supply straps, 0 without a via, fewest V7 arrays on one strap: 8
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  [INFO FLW-0070] wiring faults 0, rule violations 0
  [INFO FLW-0075] OpenROAD's rule check: 0 violations

Every top pin faces its block pin on the same layer and track, for both blocks, so
neither abstract needed a change of pins or obstructions. Each of the derivative's 18
VDD and 18 VSS straps gets 8 V7 arrays from the top's M8 straps.

.. image:: ../doc/img/cfu_mixed.png

``doc/img/cfu_mixed.png`` and ``cfu_mixed_detail.png`` are of this run.

Timing
------

Slack in ps with the top's extracted wires, and in parentheses what the wires took.
The models count each block's budgets from its clock pin plus the midpoint of its
clock tree paths (``u_east``: 283.3 ps at SS and 176.0 ps at FF, ``u_west``: 296.2
and 184.7 ps). Flat timing counts them from the register at each block's mean
arrival, as the blocks' constraints do::

  [INFO FLW-0061] ss: east_clk budgets count from u_east/u_engine.u_sequencer.pair_write_cycle[3][14]$_DFFE_PP_/CLK, mean register arrival 298.4 ps
  [INFO FLW-0061] ff: east_clk budgets count from u_east/u_tile_in.even_q[5][6][29]$_DFFE_PP_/CLK, mean register arrival 182.4 ps

SS, models:

.. list-table::
   :header-rows: 1

   * - interface
     - ``u_west`` (``cfu``), setup
     - ``u_west``, hold
     - ``u_east`` (``cfu_lanes4``), setup
     - ``u_east``, hold
   * - tin
     - +37.7 (5.2)
     - +98.4 (-4.0)
     - +63.4 (1.9)
     - +99.0 (0.0)
   * - tout
     - +51.1 (7.3)
     - +95.9 (-5.4)
     - +44.4 (4.2)
     - +78.7 (-1.0)
   * - status
     - +144.7 (3.4)
     - +170.1 (-3.1)
     - +61.7 (43.2)
     - +195.3 (-40.7)
   * - register
     - +859.9 (3.7)
     - +58.1 (-2.9)
     - +871.9 (32.2)
     - +76.6 (-20.8)
   * - scan
     - +140.1 (4.2)
     - +73.4 (-3.8)
     - +138.6 (6.8)
     - +69.4 (-2.4)
   * - reset
     - +866.5 (3.7)
     - -
     - +831.9 (34.5)
     - -

FF, models:

.. list-table::
   :header-rows: 1

   * - interface
     - ``u_west`` (``cfu``), setup
     - ``u_west``, hold
     - ``u_east`` (``cfu_lanes4``), setup
     - ``u_east``, hold
   * - tin
     - +245.3 (2.8)
     - +57.6 (-2.6)
     - +235.0 (0.3)
     - +37.9 (1.7)
   * - tout
     - +212.4 (3.4)
     - +43.6 (-2.3)
     - +213.4 (0.5)
     - +39.4 (2.1)
   * - status
     - +286.1 (1.6)
     - +64.6 (-1.5)
     - +226.0 (29.2)
     - +88.1 (-28.0)
   * - register
     - +1284.7 (2.0)
     - +20.7 (-1.5)
     - +1284.7 (17.9)
     - +30.0 (-10.8)
   * - scan
     - +257.6 (1.9)
     - +26.8 (-1.5)
     - +260.3 (2.9)
     - +24.4 (0.6)
   * - reset
     - +856.8 (1.6)
     - -
     - +841.1 (15.2)
     - -

SS, flat:

.. list-table::
   :header-rows: 1

   * - interface
     - ``u_west`` (``cfu``), setup
     - ``u_west``, hold
     - ``u_east`` (``cfu_lanes4``), setup
     - ``u_east``, hold
   * - tin
     - +19.0 (6.6)
     - +75.2 (-5.2)
     - +33.0 (8.7)
     - +86.8 (-4.9)
   * - tout
     - +32.0 (7.6)
     - +73.1 (-5.6)
     - +13.6 (10.3)
     - +66.6 (-6.1)
   * - status
     - +128.3 (3.5)
     - +151.5 (-3.2)
     - +37.9 (38.6)
     - +156.4 (-33.2)
   * - register
     - +854.5 (4.3)
     - +53.4 (-3.0)
     - +861.3 (39.0)
     - +76.7 (-26.1)
   * - scan
     - +120.3 (2.9)
     - +68.7 (-3.9)
     - +107.8 (12.7)
     - +69.5 (-7.7)
   * - reset
     - +804.3 (4.0)
     - -
     - +736.6 (55.0)
     - -

FF, flat:

.. list-table::
   :header-rows: 1

   * - interface
     - ``u_west`` (``cfu``), setup
     - ``u_west``, hold
     - ``u_east`` (``cfu_lanes4``), setup
     - ``u_east``, hold
   * - tin
     - +242.4 (4.5)
     - +37.2 (-2.8)
     - +221.4 (6.4)
     - +24.1 (-4.1)
   * - tout
     - +209.1 (3.6)
     - +33.6 (-2.4)
     - +199.4 (5.8)
     - +26.2 (-2.2)
   * - status
     - +256.8 (1.8)
     - +53.7 (-1.6)
     - +207.8 (24.8)
     - +70.5 (-22.7)
   * - register
     - +1281.6 (2.6)
     - +17.9 (-1.6)
     - +1277.4 (23.3)
     - +31.3 (-15.1)
   * - scan
     - +244.4 (3.2)
     - +24.1 (-1.6)
     - +246.4 (7.8)
     - +25.7 (-3.7)
   * - reset
     - +818.2 (2.0)
     - -
     - +785.9 (26.5)
     - -

Every interface of both blocks meets its budget at SS and FF, flat and with the
models, and the model sessions found no slew, capacitance or fanout limit broken. The
worst setup slack is +13.6 ps flat at SS, ``east_tout_ready`` into the derivative's
tile-out head select register, the same endpoint as the block's own worst TT and FF
setup path::

               833.0  833.0   clock east_clk (rise edge)
               272.4 1105.4   clock network delay (propagated)
                     1050.4   data required time
                     -1036.8   data arrival time
                       13.6   slack (MET)

The worst hold slack is +17.9 ps flat at FF on ``cfu``'s register port. The
derivative's worst hold is +24.1 ps flat (tile in) and +24.4 ps with the models
(scan), both at FF. As over the gap of ``cfu_pair``, the side nets took up to
43.2 ps of setup on ``status`` at SS, and the models read the port slacks up to
31 ps better for setup (the resets aside) and 26 ps better for hold than flat timing.

Against run 018
---------------

Worst slack per block over all its interfaces (ps):

.. list-table::
   :header-rows: 1

   * - timing
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - run 018, models, east block (``cfu``)
     - +41.5 (tin)
     - +76.9 (scan)
     - +215.4 (tout)
     - +26.1 (scan)
   * - run 025, models, east block (``cfu_lanes4``)
     - +44.4 (tout)
     - +69.4 (scan)
     - +213.4 (tout)
     - +24.4 (scan)
   * - run 018, flat, east block (``cfu``)
     - +17.5 (tin)
     - +73.6 (tin)
     - +207.7 (tout)
     - +27.2 (scan)
   * - run 025, flat, east block (``cfu_lanes4``)
     - +13.6 (tout)
     - +66.6 (tout)
     - +199.4 (tout)
     - +24.1 (tin)
   * - runs 018 and 025, models, west block (``cfu``)
     - +37.7 (tin)
     - +58.1 (register)
     - +212.4 (tout)
     - +20.7 (register)
   * - runs 018 and 025, flat, west block (``cfu``)
     - +19.0 (tin)
     - +53.4 (register)
     - +209.1 (tout)
     - +17.9 (register)

The west block gave the same worst figures as in run 018, since its views, place
and top wires are the same. The two-cfu top (``make trial-top``, the default) was
also run with the changed scripts, on ``cfu`` views of a layout older than the
release (``6_final.odb`` sha256 ``a125cdec``). Its east block gave run 015's gap-feed figures exactly, and its west block
came within 1.1 ps of run 015's, which are from the west feed layout.

Findings
--------

- On the views of run 021 the derivative's SS functional model had a minimum period
  of 836.9 ps on ``clk``, that layout's own setup miss. On the release layout it is
  830.7 ps.
- Each flat session warned that the 618 port nets of ``cfu_lanes4.spef`` have loads
  not joined to their drivers by resistors (STA-3192). The ``cfu.spef`` of the older
  layout above gave the same warning in the two-cfu top, and release 1.0's
  ``cfu.spef`` did not. We have not looked into it.

Not checked
-----------

- Only one arrangement was run: ``cfu`` west, ``cfu_lanes4`` east and fed over the
  gap. The derivative as the west block, the west feed and mirrored blocks were not
  tried.
- ``cfu``'s views are release 1.0's. The release 1.1 run rebuilds them from the
  same layout, and they came out byte for byte equal when the renaming was made.
- The top was timed in functional mode only. No shift model was read at the top.
- As in runs 015 and 018, flat timing judged only the paths from and to the top's
  ports, without the blocks' internal exceptions. No GDS of the top was merged and
  no DRC, LVS or IR drop was run on it. Paths through the macros have a typical view
  only, so every figure here is an estimate.

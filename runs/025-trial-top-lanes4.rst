Trial top with cfu and cfu_lanes4
=================================

We built a trial top, ``cfu_mixed``, with one ``cfu`` block (``u_west``) and one
``cfu_lanes4`` block (``u_east``), from the two blocks' hand-off views alone, as run
018 did with two ``cfu`` blocks. ``make trial-top TOP_DESIGN=cfu_mixed``, with
``TOP_VIEWS`` naming a copy of release 1.0's views, ran at commit 7277844 in 32 s on
4 threads. A second run into a fresh folder gave the same
DEF and the same four timing reports, byte for byte.

The views were:

- ``cfu``: release 1.0's views of run 020 (``cfu.lef`` sha256 ``8cf8fe61``), read
  unchanged. ``scripts/check_views.py --design cfu`` passed on them against run
  020's layout.
- ``cfu_lanes4``: ``make DESIGN=cfu_lanes4 views`` on the layout of run 021, whose
  DEF and GDS are those that run 022 judged (DEF sha256 ``c4f904cc``). Its check
  passed (``636 ports, 670 pin shapes, 670 table rows, obstructions on M1, M2, M3,
  M4, M5, M6, M7, 1240 corner arcs compared, nominal 0.63 V and 0.77 V, 10112 port
  times compared (largest gap 0.0002 ps)``). This layout is **not signed off**. Run
  022 failed on setup at SS (``signoff/pending``), so every figure of ``u_east`` here
  must be taken again on the derivative's release views.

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
clock tree paths (``u_east``: 288.6 ps at SS and 180.2 ps at FF, ``u_west``: 296.2
and 184.7 ps). Flat timing counts them from the register at each block's mean
arrival, as the blocks' constraints do::

  [INFO FLW-0061] ss: east_clk budgets count from u_east/u_status.tile_cycles_q[3]$_DFFE_PP_/CLK, mean register arrival 305.1 ps
  [INFO FLW-0061] ff: east_clk budgets count from u_east/u_engine.u_row_tail.u_entry_delay.stage[10][16]$_DFF_P_/CLK, mean register arrival 187.1 ps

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
     - +46.4 (2.5)
     - +99.9 (1.2)
   * - tout
     - +51.1 (7.3)
     - +95.9 (-5.4)
     - +47.0 (4.4)
     - +74.3 (-0.2)
   * - status
     - +144.7 (3.4)
     - +170.1 (-3.1)
     - +79.6 (51.5)
     - +231.3 (-47.6)
   * - register
     - +859.9 (3.7)
     - +58.1 (-2.9)
     - +884.7 (32.4)
     - +74.4 (-20.8)
   * - scan
     - +140.1 (4.2)
     - +73.4 (-3.8)
     - +134.7 (6.9)
     - +66.9 (-2.7)
   * - reset
     - +866.5 (3.7)
     - -
     - +833.9 (34.7)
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
     - +246.6 (0.3)
     - +39.1 (2.4)
   * - tout
     - +212.4 (3.4)
     - +43.6 (-2.3)
     - +218.3 (0.8)
     - +42.5 (2.0)
   * - status
     - +286.1 (1.6)
     - +64.6 (-1.5)
     - +238.6 (31.8)
     - +104.3 (-28.9)
   * - register
     - +1284.7 (2.0)
     - +20.7 (-1.5)
     - +1291.9 (18.1)
     - +28.0 (-10.5)
   * - scan
     - +257.6 (1.9)
     - +26.8 (-1.5)
     - +261.6 (3.0)
     - +22.4 (0.5)
   * - reset
     - +856.8 (1.6)
     - -
     - +842.4 (15.4)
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
     - +14.4 (9.1)
     - +88.7 (-4.3)
   * - tout
     - +32.0 (7.6)
     - +73.1 (-5.6)
     - +14.9 (10.3)
     - +63.4 (-5.3)
   * - status
     - +128.3 (3.5)
     - +151.5 (-3.2)
     - +75.3 (47.0)
     - +206.8 (-39.8)
   * - register
     - +854.5 (4.3)
     - +53.4 (-3.0)
     - +874.3 (38.8)
     - +74.3 (-25.8)
   * - scan
     - +120.3 (2.9)
     - +68.7 (-3.9)
     - +102.5 (12.7)
     - +66.9 (-7.8)
   * - reset
     - +804.3 (4.0)
     - -
     - +754.9 (54.7)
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
     - +233.1 (6.2)
     - +26.8 (-2.5)
   * - tout
     - +209.1 (3.6)
     - +33.6 (-2.4)
     - +204.7 (5.8)
     - +30.4 (-2.3)
   * - status
     - +256.8 (1.8)
     - +53.7 (-1.6)
     - +219.9 (27.4)
     - +83.8 (-23.4)
   * - register
     - +1281.6 (2.6)
     - +17.9 (-1.6)
     - +1284.6 (23.2)
     - +29.3 (-14.7)
   * - scan
     - +244.4 (3.2)
     - +24.1 (-1.6)
     - +247.9 (7.9)
     - +23.7 (-3.7)
   * - reset
     - +818.2 (2.0)
     - -
     - +794.6 (26.5)
     - -

Every interface of both blocks meets its budget at SS and FF, flat and with the
models, and the model sessions found no slew, capacitance or fanout limit broken. The worst setup slack is
+14.4 ps flat at SS, ``east_tin_valid`` into the derivative's tile-in valid register
through its input buffer::

   6.0   41.5   16.3  673.4 ^ east_tin_valid (in)
   8.2   23.7   33.3  706.7 ^ u_east/input413/Y (BUFx6f_ASAP7_75t_L)
  ...
  22.1  123.0   82.0 1004.7 ^ u_east/load_slew5401/Y (BUFx3_ASAP7_75t_R)
        127.7   13.9 1018.6 ^ u_east/u_tile_in.beat_valid_q[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                       14.4   slack (MET)

The worst hold slack is +17.9 ps flat at FF on ``cfu``'s register port. The
derivative's worst hold is +22.4 ps with the models and +23.7 ps flat, both on scan at
FF. As over the gap of ``cfu_pair``, the side nets took up to 51.5 ps of setup on
``status`` at SS, and the models read the port slacks up to 32 ps better for setup
(the resets aside) and 25 ps better for hold than flat timing.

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
     - +46.4 (tin)
     - +66.9 (scan)
     - +218.3 (tout)
     - +22.4 (scan)
   * - run 018, flat, east block (``cfu``)
     - +17.5 (tin)
     - +73.6 (tin)
     - +207.7 (tout)
     - +27.2 (scan)
   * - run 025, flat, east block (``cfu_lanes4``)
     - +14.4 (tin)
     - +63.4 (tout)
     - +204.7 (tout)
     - +23.7 (scan)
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

- The derivative's SS functional model has a minimum period of 836.9 ps on ``clk``,
  above the 833 ps period. It is the block's own setup miss (the model session
  reported -3.87 ps on the flow's parasitics) and is not a path of the top. A top
  that checks the minimum period of its block models will flag it until the
  derivative closes timing.
- Each flat session warned that the 618 port nets of ``cfu_lanes4.spef`` have loads
  not joined to their drivers by resistors (STA-3192). The ``cfu.spef`` of the older
  layout above gave the same warning in the two-cfu top, and release 1.0's
  ``cfu.spef`` did not. We have not looked into it.

Not checked
-----------

- The derivative's views come from the run 021 layout, which is not signed off. The
  trial must be run again on its release views.
- Only one arrangement was run: ``cfu`` west, ``cfu_lanes4`` east and fed over the
  gap. The derivative as the west block, the west feed and mirrored blocks were not
  tried.
- The top was timed in functional mode only. No shift model was read at the top.
- As in runs 015 and 018, flat timing judged only the paths from and to the top's
  ports, without the blocks' internal exceptions. No GDS of the top was merged and
  no DRC, LVS or IR drop was run on it. Paths through the macros have a typical view
  only, so every figure here is an estimate.

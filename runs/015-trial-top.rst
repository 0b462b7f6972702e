Trial top of two blocks
=======================

We built a trial top, ``cfu_pair``, from the block's hand-off views alone: the
platform's technology LEF, ``cfu.lef`` and the Liberty models ``cfu_ss.lib`` and
``cfu_ff.lib``. Two ``cfu`` instances stand side by side in one strip, unmirrored,
as the chip places its 16. The netlist holds the two instances and their ports,
each block with its own clock, reset and scan ports, as each gets a leaf of the
chip's trees. The views were the set of the last layout in
``/var/cache/cfu-build/views`` (``cfu.lef`` sha256 ``3e6105b0``), read unchanged.

``make trial-top TOP_VIEWS=/var/cache/cfu-build/views`` ran the floorplan, grid,
pins and routing in one session of the router, the supply and wiring checks in a
second, timing with the models and then flat in one session a corner, and the
pictures in OpenROAD. It took 35 s on 4 threads, most of it in flat timing, and the
same with ``TOP_SIDE_FEED=gap`` 33 s. A second run gave the same layout and reports.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - west feed
     - gap feed
   * - die
     - 831.456 x 129.960 um
     - same
   * - gap between the blocks
     - 10.656 um
     - same
   * - margins, west and east / north and south
     - 10.368 um / 14.976 um
     - same
   * - signal nets routed
     - 1,268 of 1,268
     - 1,268 of 1,268
   * - router violations, wiring faults
     - 0, 0
     - 0, 0
   * - signal wire, vias
     - 71,801 um, 582
     - 23,641 um, 208
   * - east block's side nets
     - 440 to 505 um
     - 22 to 98 um
   * - M7 supply straps, without a V7 array
     - 76, 0
     - 76, 0

Every top pin faces its block pin on the same layer and track, so that the tile in
and tile out nets (15.0 um) and the west block's side nets (10.4 um) are straight
wires. The router placed no wire on M8 or M9, check_power_grid found all shapes of
VDD and VSS connected, and OpenROAD's own rule check (``drt::check_drc``) agreed with
the router's on both layouts::

  [INFO FLW-0053] 76 M7 supply straps, 0 without a via, fewest V7 arrays on one strap: 8
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  [INFO FLW-0070] wiring faults 0, rule violations 0
  [INFO FLW-0075] OpenROAD's rule check: 0 violations

Each block has 19 VDD and 19 VSS straps on M7. Each VDD strap gets 8 V7 arrays of
21 x 7 cuts from the M8 straps that cross it and each VSS strap 9.

.. image:: ../doc/img/cfu_pair.png

The pictures are written by ``make top-picture`` (``flow/top/picture.tcl``), the
whole top and the gap of each feed, M8 and M9 left out:
``doc/img/cfu_pair.png`` and ``cfu_pair_detail.png`` of the west feed,
``cfu_pair_gap_feed.png`` and ``cfu_pair_gap_feed_detail.png`` of the gap feed.

Timing with the models
----------------------

Each corner ran in a session of its own with the block model of that corner and
the top's wires extracted with the platform's rules. Slack is in ps, with the wires,
and the figure in parentheses is what the wires took against the same session
before the extraction was read. The west block's figures are from the west feed
layout. In the gap feed layout they are within 1 ps of these.

SS:

.. list-table::
   :header-rows: 1

   * - interface
     - west block, setup
     - west block, hold
     - east block, west feed, setup
     - east block, west feed, hold
     - east block, gap feed, setup
     - east block, gap feed, hold
   * - tin
     - +56.3 (6.1)
     - +90.6 (-5.4)
     - +46.7 (15.7)
     - -4.4 (89.6)
     - +61.1 (1.3)
     - +83.7 (1.5)
   * - tout
     - +48.7 (7.1)
     - +82.6 (-5.7)
     - +12.0 (43.8)
     - -11.8 (88.7)
     - +52.8 (3.0)
     - +76.3 (0.6)
   * - status
     - +89.8 (2.7)
     - +188.7 (-3.0)
     - -354.5 (447.0)
     - +455.0 (-269.3)
     - +44.9 (47.6)
     - +232.6 (-46.9)
   * - register
     - +921.9 (3.8)
     - +48.4 (-3.0)
     - +619.6 (306.1)
     - +211.3 (-165.9)
     - +893.0 (32.7)
     - +70.8 (-25.4)
   * - scan
     - +115.4 (2.7)
     - +59.9 (-3.1)
     - -164.0 (282.1)
     - +209.4 (-152.6)
     - +106.7 (11.4)
     - +63.2 (-6.4)
   * - reset
     - +862.9 (3.9)
     - -
     - +614.8 (252.0)
     - -
     - +832.2 (34.6)
     - -

FF:

.. list-table::
   :header-rows: 1

   * - interface
     - west block, setup
     - west block, hold
     - east block, west feed, setup
     - east block, west feed, hold
     - east block, gap feed, setup
     - east block, gap feed, hold
   * - tin
     - +261.9 (3.0)
     - +45.8 (-3.2)
     - +254.4 (10.5)
     - -9.6 (52.2)
     - +265.4 (-0.5)
     - +40.1 (2.5)
   * - tout
     - +215.4 (3.3)
     - +44.4 (-3.0)
     - +210.1 (8.6)
     - -10.6 (52.0)
     - +218.6 (0.1)
     - +39.1 (2.3)
   * - status
     - +252.8 (1.8)
     - +78.9 (-1.9)
     - -75.8 (330.4)
     - +276.0 (-199.0)
     - +223.7 (30.9)
     - +105.0 (-28.0)
   * - register
     - +1316.9 (2.1)
     - +17.2 (-1.7)
     - +1054.8 (264.2)
     - +144.2 (-128.7)
     - +1300.5 (18.5)
     - +28.8 (-13.3)
   * - scan
     - +262.6 (1.5)
     - +20.8 (-1.7)
     - +13.6 (250.5)
     - +138.4 (-119.3)
     - +256.4 (7.7)
     - +21.3 (-2.2)
   * - reset
     - +854.2 (1.8)
     - -
     - +691.0 (165.0)
     - -
     - +840.2 (15.8)
     - -

Fed from the west edge, the east block misses its budgets on status and scan and the
hold of tile in and tile out. Its side nets run 440 to 505 um along a margin and up
the gap without a buffer, and the worst path is ``done`` and ``error`` at SS::

     Cap   Slew  Delay   Time   Description
    59.9    0.0    0.0    0.0 ^ east_clk (in)
          585.7  194.0  194.0 ^ u_east/clk (cfu)
    66.6  561.2  707.3  901.3 ^ u_east/error (cfu)
         1017.3  308.7 1210.0 ^ east_error (out)
   ...
                      -354.5   slack (VIOLATED)

The block's output drives 67 fF in place of the 5 fF of its budget, and the clock
reaches the block pin with a slew of 586 ps, over the model's limit of 320 ps. That
slew also raises the model's hold times, so ``tin`` and ``tout`` fail hold by up to
12 ps although their own wires are 15 um long. At SS 132 pins and at FF 67 break the
slew limit, all on the east block's side nets.

Fed over the gap, the same nets are 22 to 98 um long, every interface of both
blocks meets setup and hold at both corners, and no limit is broken. With the
models the worst setup slack is then +44.9 ps (east ``status`` at SS, 47.6 ps of it
taken by the wires) and the worst hold slack +17.2 ps (west ``register`` at FF). We
therefore recommend that the chip feed each block's side pins through the gap west
of it, from the tile-buffer channel or the matrix-multiply cluster, with no more
than about 100 um of wire, or with repeaters.

The gap feed also routed clean with gaps of 5.472, 3.168 and 2.016 um (0 router
violations, 0 wiring faults), so the 10.656 um gap leaves room for the nets that
must pass between the blocks.

Flat timing
-----------

Flat timing put ``cfu.v`` and ``cfu.spef`` under both instances and read the top's
wires from the SS and FF sessions above. Each block's budgets then count from a
register at its own mean clock arrival, found by the sign-off command's helper, as
in the block's constraints. The blocks' internal exceptions were not read, so only
paths from and to the top's ports are judged.

::

  [INFO FLW-0061] ss: west_clk budgets count from u_west/u_engine.g_lane[6].u_lane.u_multiply.stage1_partial[3][26]$_DFF_P_/CLK, mean register arrival 282.9 ps
  [INFO FLW-0061] ff: west_clk budgets count from u_west/u_engine.g_lane[6].u_lane.pivot[0][9]$_DFF_P_/CLK, mean register arrival 172.1 ps

SS, flat:

.. list-table::
   :header-rows: 1

   * - interface
     - west block, setup
     - west block, hold
     - east block, west feed, setup
     - east block, west feed, hold
     - east block, gap feed, setup
     - east block, gap feed, hold
   * - tin
     - +25.8 (7.1)
     - +78.3 (-6.1)
     - -0.3 (33.2)
     - +50.1 (22.1)
     - +25.4 (7.5)
     - +75.9 (-3.7)
   * - tout
     - +18.1 (7.6)
     - +70.3 (-5.9)
     - -8.7 (34.4)
     - +42.8 (21.6)
     - +17.0 (8.7)
     - +68.6 (-4.2)
   * - status
     - +57.8 (2.9)
     - +143.7 (-3.2)
     - -318.4 (379.1)
     - +339.0 (-198.5)
     - +18.2 (42.5)
     - +179.9 (-39.4)
   * - register
     - +916.6 (4.1)
     - +43.2 (-3.5)
     - +559.0 (361.7)
     - +256.0 (-216.3)
     - +883.6 (37.1)
     - +69.3 (-29.6)
   * - scan
     - +85.0 (3.4)
     - +55.1 (-3.3)
     - -268.4 (356.8)
     - +239.4 (-187.6)
     - +81.3 (7.1)
     - +61.7 (-9.9)
   * - reset
     - +802.9 (4.1)
     - -
     - +445.1 (361.9)
     - -
     - +754.7 (52.3)
     - -

FF, flat:

.. list-table::
   :header-rows: 1

   * - interface
     - west block, setup
     - west block, hold
     - east block, west feed, setup
     - east block, west feed, hold
     - east block, gap feed, setup
     - east block, gap feed, hold
   * - tin
     - +249.9 (4.0)
     - +32.5 (-3.6)
     - +227.1 (26.8)
     - +8.7 (20.2)
     - +249.0 (4.9)
     - +30.7 (-1.8)
   * - tout
     - +203.3 (3.9)
     - +31.3 (-3.4)
     - +180.2 (27.0)
     - +7.7 (20.2)
     - +202.1 (5.1)
     - +29.8 (-1.9)
   * - status
     - +230.2 (2.0)
     - +59.4 (-2.0)
     - -68.9 (301.1)
     - +225.0 (-167.6)
     - +205.5 (26.7)
     - +80.2 (-22.8)
   * - register
     - +1313.9 (2.4)
     - +14.2 (-2.3)
     - +1023.8 (292.5)
     - +166.5 (-154.6)
     - +1294.1 (22.2)
     - +29.0 (-17.1)
   * - scan
     - +240.3 (1.9)
     - +18.1 (-1.8)
     - -33.4 (275.6)
     - +156.9 (-140.6)
     - +238.2 (4.0)
     - +21.4 (-5.1)
   * - reset
     - +817.3 (2.1)
     - -
     - +591.6 (227.8)
     - -
     - +794.0 (25.4)
     - -

Flat timing confirms both results. Fed over the gap, every interface meets at both
corners, with a worst setup slack of +17.0 ps (east ``tout`` at SS) and a worst hold
slack of +14.2 ps (west ``register`` at FF). Fed from the west edge, the east block
misses on status and scan at both corners and on tile in and tile out setup at SS
(-8.7 ps). Its hold of tile in and tile out passes flat, so the hold misses above
come from the model's hold times at a clock slew far outside its tables.

With the top's wires of the gap feed, the model sessions read the port slack
better than flat timing, by up to 36 ps for setup and 53 ps for hold at SS (the
hold of ``status``), by up to 23 ps and 25 ps at FF, and on the register port by
10 ps or less. The model's midpoint (273.5 ps at SS, 172.4 ps at FF) lies close to
the mean register arrival (282.9 and 172.1 ps), so most of the difference comes from
the reference register's own early and late arrivals, which flat timing uses for
the launch and capture of a port budget (304.3 ps late at SS for ``west_clk``) and a
model does not have.

Checks seen to fail
-------------------

- The strap count failed (``FLW-0054 1 M7 supply straps are not joined to the top
  grid``) on the routed DEF with the nine V7 arrays of one VSS strap of ``u_west``
  removed.
- The wiring check failed (``FLW-0072 the top's wiring has 8 faults and 10 rule
  violations``) on the routed DEF of the west feed with the segment of
  ``east_reg_addr[3]`` that climbs the gap removed, and OpenROAD's rule check on
  the same DEF found 2 (``FLW-0076``).
- A grid without the connection between M7 and M8 stopped the grid generator
  itself (``PDN-0233``).

Not checked
-----------

- Flat timing judged only the paths from and to the top's ports, without the
  blocks' internal exceptions, and read the block's one extraction at both corners,
  as handed off. The models' figures rest on the block's derates as written into
  them. Paths through the macros have a typical view only, so every figure here is
  an estimate.
- No GDS of the top was merged, and no DRC or LVS was run on it. The grid's vias
  were checked only by the two rule checks of the routers.
- The routing script's count of nets without wire (``FLW-0046``) was never seen to
  fail, since no net was left unrouted.
- No static IR drop was computed at the top. M8 and M9 were given 8.4e-3 and
  8.9e-3 ohm per square for the grid check.
- Mirrored blocks were not tried.
- The views differ from the integration notes (section Supplies and section
  Outline and pins): 19 straps of each net, the first VSS strap at x = 3.888 um and
  the first VDD strap at 4.560 um, and ``clk`` at y = 51.088 um. The trial finds
  pins and straps by query, so it did not depend on either.

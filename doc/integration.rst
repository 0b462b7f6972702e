===============================
Cartagena-CFU integration notes
===============================

``cfu`` is one flat ASAP7 block of 400.032 x 100.008 um with its 16
fakeram_256x64 macros in a row along the north edge. It runs on two clocks,
``clk`` (833 ps) and ``cfg_clk`` (4.0 ns, asynchronous to ``clk``), and the
chip places 16 copies in the strip between the tile-buffer channel (north) and
the matrix-multiply cluster (south).

The release layout is that of run 017, which is run 016's routed layout with one
load on ``tout_ready`` moved behind the port's buffer by the ECO stage. Run 017's
sign-off figures equal run 016's within 0.1 ps and 0.1 mW (setup at TT and FF
aside), so the figures below that name run 016 hold for the release. Run 017 gave
SIGNOFF PASS. Release 1.0 is commit 86038c5 (tag ``v1.0``), whose design files
equal those of run 017's commit, and a plain ``make signoff`` of it (run 020)
gave the same figures and SIGNOFF PASS, with ``make views`` and its check
passing in the same call.

``make views`` ran in the same call as run 017 and its check passed. Run 016
had failed ``rtl`` (the random compare pairs each register with one flop, and
the flow's flop copies are unpaired) and ``electrical`` (a gate on
``tout_ready`` beside its buffer). Both are fixed in run 017, where every own
check and both equivalence steps pass. Every figure below names its run, and
where runs 016 and 017 did not measure one, the older run's figure stays.


Views
=====

``make views`` takes the final layout, the ECO stage's database (``FLOW_WORK``
and ``FLOW_VARIANT`` choose it, as for ``make eco``), and writes the hand-off
files to ``build/views``:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - File
     - Content
     - Made by
   * - ``cfu.gds``
     - layout, cells and macros merged
     - the flow's final GDS, copied
   * - ``cfu.lef``
     - abstract: pins, supply pins, obstructions on M1 to M7
     - the router, from its routed database
   * - ``cfu_func_ss.lib``
     - timing model of functional mode at SS (0.63 V, 100 C)
     - the router, a session with the SS libraries alone
   * - ``cfu_func_ff.lib``
     - timing model of functional mode at FF (0.77 V, 0 C)
     - the router, a session with the FF libraries alone
   * - ``cfu_shift_ss.lib``
     - timing model of scan shift at SS
     - the router, a session with the SS libraries alone
   * - ``cfu_shift_ff.lib``
     - timing model of scan shift at FF
     - the router, a session with the FF libraries alone
   * - ``cfu.v``
     - routed netlist, without fill, taps or supplies
     - the flow's final netlist, copied
   * - ``cfu.spef``
     - parasitics of the routed design, one file for both corners
     - the flow's final extraction, copied
   * - ``cfu_func.sdc``, ``cfu_shift.sdc``
     - the block's constraints by mode, with the port delays resolved on this layout
       for SS and FF
     - ``scripts/handoff_sdc.py``, from ``constraints/`` and the router's port sessions
   * - ``cfu_pins.csv``
     - pin table: pin, direction, side, layer and centre (x, y in um) of
       every pin shape
     - the router, from its routed database

The four models read their mode's constraints with the ``set_driving_cell``
lines removed, because a model writer can count the clock port's driving cell
into every arc. With the router's present version the SS model came out the
same with and without those lines. Each model is written in a session that
loads only its corner's libraries. A fast model written with both corners
loaded took the slow minimum period of ``clk`` (802.4 ps in place of 561.1 ps
on the run 007 layout), the kind of fault that hides hold misses at the top.

The top times scan shift at 100 MHz too, so shift has models of its own. In
both modes ``scan_en`` is a constant, so it has no arc in any model. In run 016
the shift models have the same pins and arcs as the functional ones. They
differ only in the minimum period of ``cfg_clk``, which is 819.2 ps in shift
and 914.2 ps in functional mode at SS (416.2 and 511.2 ps at FF), and by at
most 0.01 ps elsewhere.

Hand-off constraints
--------------------

The project's constraints count every port budget from the mean clock arrival
at the registers of its domain, through the sign-off command's SDC procedures,
which pick the register nearest the mean as a reference pin. A top does not
have those procedures, so the hand-off files carry plain delays instead. For
each mode and corner a session reads the project's constraints on the final
layout, with the SPEF read first as at sign-off, and writes them out with the
arrival of each reference register. ``scripts/handoff_sdc.py`` then replaces
the section of port budgets with delays counted from the clock port:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Delay
     - Input
     - Output
   * - ``-max``
     - budget + late arrival
     - budget - early arrival
   * - ``-min``
     - 0 + early arrival
     - 0 - late arrival

The arrivals differ by corner, so each file has a block of delays for SS and
one for FF, and the top must set the Tcl variable ``cfu_corner`` to ``ss`` or
``ff`` before it reads the file. Without it the file stops with an error. The
delays hold with propagated clocks, as after the tree. The first line names the
routed database and its SHA-256. Everything outside the port budgets is the
project's own text. On the views of run 013 OpenSTA read both files at both
corners on ``cfu.v``, with the four models, and warned only about the kit's
own libraries.

On the final layout of run 016 both modes took the same reference registers,
with these rising arrivals (ps, early / late):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 279.216 / 323.124
     - 167.393 / 191.907
   * - ``cfg_clk``
     - 74.166 / 87.217
     - 42.895 / 50.002

These follow ``cfu.spef``, the parasitics that the top receives. Sign-off
extracts its own at each corner, and in run 016 it put the mean arrival of
``clk`` at 311.3 ps at SS and 188.3 ps at FF, about 10 and 9 ps later than the
midpoints above (``cfg_clk`` within 1 ps).

A second session for each mode and corner reads the hand-off file in the same
way. The check compares the arrival at every input and the required time at
every output, for each clock edge, with those of the project's constraints.
Reconvergence credit is off in these tables, because a reference pin earns some
on output paths and a delay counted from the clock port cannot. With the
project's constraints on the run 013 layout that credit reached 24.2 ps at SS
(setup of ``tout_data[208]``), so output paths timed with the hand-off file can
read up to that much worse. In run 016 all 10,112 port times agreed within
0.0005 ps, and each session reported the same worst slacks with either file:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Worst setup slack
     - Worst hold slack
   * - func
     - SS
     - +11.55 ps
     - +31.74 ps
   * - func
     - FF
     - +220.48 ps
     - +9.49 ps
   * - shift
     - SS
     - +79.22 ps
     - +31.74 ps
   * - shift
     - FF
     - +454.14 ps
     - +9.49 ps

The model sessions of run 016, without driving cells, reported +227.03 ps of
setup slack in functional mode at FF, +79.23 ps in shift at SS and the other
slacks as above. All of these are the router's timer on the flow's
parasitics, not sign-off.

Views check
-----------

At the end ``make views`` runs its own check (``scripts/check_views.py``)
against the layout's DEF and fails on any of these:

- a port of the DEF that is not a LEF pin with the same direction, use, layers
  and shapes to the database unit, or a LEF pin that is no port,
- a LEF size or GDS extent other than the die, or a LEF macro, GDS top cell,
  netlist module, SPEF design or model cell that does not carry the design's
  name (``cfu``),
- a LEF pin or obstruction on any layer above M7, a layer from M1 to M7
  without an obstruction, or an obstruction on a layer that is neither a
  routing nor a cut layer (such as LVTN),
- a pin table row that differs from the DEF in direction, side, layer or
  centre,
- a netlist port list that differs from the DEF,
- a model that lacks a signal port or has a wrong direction, that has no
  clock pin ``clk`` or ``cfg_clk`` or no setup arc on a ``scan_in`` pin, or
  whose library is not named as its file (``cfu_func_ss`` and so on),
- in either mode, an FF clock-to-output or minimum-period arc that is not at
  least 5% faster than the same SS arc, or two models with the same nominal
  voltage,
- a hand-off SDC whose first line does not name the routed database and its
  SHA-256, that still calls the sign-off procedures or names a reference pin,
  or whose SS or FF block holds anything but plain delays,
- a port time of the hand-off constraints more than 0.002 ps from that of the
  project's constraints, or a port table that is missing,
- a hand-off file that is missing or empty.

In run 016 the check passed:

.. code-block:: text

   636 ports, 672 pin shapes, 672 table rows, obstructions on M1, M2, M3, M4, M5,
   M6, M7, 1240 corner arcs compared, nominal 0.63 V and 0.77 V, 10112 port times
   compared (largest gap 0.0005 ps)
   views check: PASS

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - File (run 016)
     - Size
     - File
     - Size
   * - ``cfu.gds``
     - 109.9 MB
     - ``cfu.spef``
     - 91.4 MB
   * - ``cfu.v``
     - 11.8 MB
     - ``cfu_func_ss.lib``, ``cfu_shift_ss.lib``
     - 1.70 MB each
   * - ``cfu_func_ff.lib``, ``cfu_shift_ff.lib``
     - 1.68 MB each
     - ``cfu.lef``
     - 100 kB
   * - ``cfu_pins.csv``
     - 28.6 kB
     - ``cfu_func.sdc``, ``cfu_shift.sdc``
     - 9.0 kB, 7.3 kB

On the layout of run 007 the check was seen to fail on six bad inputs: the LEF
with ``tin_data[0]`` moved east by one pin pitch (0.384 um), the LEF with an M8
obstruction added, the SS model given as the FF model, an FF model written with
both corners loaded (the two minimum-period arcs above), a netlist with one bit
of ``tout_data`` missing and a GDS of the wrong height. OpenROAD also read
``cfu.lef`` with the technology LEF, and both models, without a warning.

On the run 013 layout ``make views`` took 4 min 57 s (1 min 49 s with ``-j4``),
and the check was also seen to fail there on each of these inputs:

- the project's ``cfu_func.sdc`` given as the hand-off file (no layout line,
  the sign-off procedures, no SS or FF block),
- a hand-off file written from the layout before the ECO stage,
- one SS delay written as an ``expr`` of budget and arrival,
- a compare session on a file with the SS and FF blocks swapped (2,516 of
  2,528 SS times differ, and that session's worst setup slack was -63.02 ps),
- a missing port table of the hand-off constraints,
- the functional SS model given as the shift SS model,
- a shift FF model written with both corners defined (minimum periods of
  ``clk`` and ``cfg_clk`` as at SS),
- a missing shift SS model,
- a shift SS model without the setup arc of ``scan_in[3]``,
- the abstract with an LVTN obstruction over the die.


Outline and pins
================

The LEF is a ``CLASS BLOCK`` macro of 400.032 x 100.008 um with its origin at
the die's lower left corner. Pins sit on three edges, and the exact positions
are in ``cfu_pins.csv``. The order comes from ``flow/pin_order.cfg``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 34

   * - Edge
     - Ports
     - Layers
     - Pin centres, run 016
   * - north
     - ``tin_data[255:0]``, ``tin_valid``, ``tin_ready``
     - M5, M7
     - 258 pins, x from 27.996 to 371.984 um
   * - south
     - ``tout_data[255:0]``, ``tout_valid``, ``tout_ready``
     - M5, M7
     - 258 pins, x from 22.044 to 377.936 um
   * - west
     - register port, ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``done``, ``error``
     - M4, M6
     - 118 pins, y from 6.156 to 51.088 um

- ``tin_data[32b+31:32b]`` sits above the channel of macro pair b and
  ``tout_data[32b+31:32b]`` below macro pair b and its lane. The valid and ready pins are at the
  middle of their edge (x = 199.644 and 200.400 um).
- North and west pins are 0.384 um apart and south pins 0.768 um, each on a
  track of its layer. North and south pins alternate between M5 and M7, west
  pins between M4 and M6.
- The west pins stay below the macro row. ``clk`` is the top pin (M6,
  y = 51.088 um) and ``cfg_clk`` sits at y = 49.552 um.
- The east edge has no pin.

Pin order
---------

The top takes the pin order from ``cfu_pins.csv``. It is written from the
routed database and has one row for every pin shape: pin, direction, side,
layer and centre (``x_um``, ``y_um``, from the block's lower left corner).
Rows follow each edge, north and south from west to east and west from south
to north, and the supply straps follow as ``area`` rows. The top plans its own
pins and the tile buses from it. The same shapes are the pins of ``cfu.lef``,
which the top's router reads, and the views check holds both to the layout.

``flow/pin_order.cfg`` is the block's own input to pin placement. It gives an
edge, an anchor (a macro channel, a macro pair, the middle of the edge or the
logic below the macro row) and the ports in order, but no positions, and the
top does not read it. A change of pin order is made there and reaches the top
through a new ``cfu_pins.csv`` and ``cfu.lef``.

Layers and blockages
--------------------

The abstract blocks every routing layer that the block uses, M1 to M7, over
the whole die. Nothing is drawn on V7, M8 or M9, which belong to the top's
power grid. The top therefore cannot route across the block below M8. Nets
between the tile-buffer channel and the matrix-multiply cluster must run
between the instances.

The abstract writer also blocks the implant layers LVTN and LVTP, which the
block's cells use, and ``flow/abstract.tcl`` removes those obstructions. The
top places no cells over the block, because its placer keeps them off the
whole outline of a placed block, and its router reads only routing and cut
layers. Implant spacing across the block's edge is a matter of the merged GDS
and its DRC, not of the abstract.

We tried this in a small top of 470 x 200 um, not kept in the repository, with
the block placed, one buffer dropped over its north edge and wired to
``tin_data[0]``. OpenROAD and the router each moved the buffer off the outline
and routed the net on M5 without a violation, with the same results for the
abstract with and without LVTN and LVTP obstructions.

The ASAP7 technology LEF has no antenna rules, so the abstract carries no
antenna values.


Supplies
========

In the LEF of run 016 VDD and VSS are each 19 straps on M7, 0.544 um wide and
93.168 um long (y from 4.041 to 97.209 um), running north to south and 21.6 um
apart. The first VSS strap spans x = 3.888 to 4.432 um (centre 4.160 um) and
the first VDD strap x = 4.560 to 5.104 um (centre 4.832 um). The top connects
its M8 straps to them through V7. The block's own grid below them is M1 and
M2 rails, M5 straps joined to the macros' M4 supply rails, and M6 straps, as
the specification describes (section Power grid).


Clocks
======

``clk`` and ``cfg_clk`` enter on the west edge. Each has its own tree. The
macro clock gates hang on the register tree of ``clk``, so the macro clock pins
are not balanced as separate sinks. In run 016 sign-off's clocks group gave:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean register arrival from the port
     - 311.3 ps
     - 233.1 ps
     - 188.3 ps
   * - ``cfg_clk``, mean register arrival from the port
     - 81.0 ps
     - 59.3 ps
     - 46.6 ps
   * - ``clk`` skew at the 761 port registers (farthest from the mean)
     - 27.8 ps
     - 28.2 ps
     - 28.6 ps
   * - ``cfg_clk`` skew at the 53 port registers
     - 1.0 ps
     - 0.9 ps
     - 1.0 ps

The skew over all registers was 43.6 ps and the worst clock-pin slew 28.2 ps
at TT (limit 60 ps). In the flow's own report of run 016 the macro clock pins
came 8 to 26 ps ahead of the registers at SS after the tree's repair.

The models carry the tree as clock-tree paths at the clock port. At the
smallest input slew those of run 016 give:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock tree path (rise)
     - SS, min / max
     - FF, min / max
   * - ``clk``
     - 262.1 / 330.2 ps
     - 160.1 / 209.3 ps
   * - ``cfg_clk``
     - 61.2 / 67.2 ps
     - 37.0 / 41.0 ps

A top that balances its own flops against the block's port registers must
deliver ``clk`` at the block's pin about 310 ps early at SS, and the top's
tree must allow for the latency that the models give.


Port budgets
============

The budgets are those of the interface specification (section Ports). They
are external delays in functional mode, counted from the mean clock arrival at
the block's registers, with a minimum of 0 ns for every port. Inputs are driven
by BUFx2_ASAP7_75t_L and outputs load 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Ports
     - Clock
     - Budget
     - Direction
   * - ``tin_valid``, ``tin_data``
     - ``clk``
     - 330 ps
     - input
   * - ``tin_ready``
     - ``clk``
     - 330 ps
     - output
   * - ``tout_valid``, ``tout_data``
     - ``clk``
     - 375 ps
     - output
   * - ``tout_ready``
     - ``clk``
     - 375 ps
     - input
   * - ``done``, ``error``
     - ``clk``
     - 420 ps
     - output
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 2.2 ns
     - input
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 2.2 ns
     - output

Scan ports have 420 ps in functional mode and 3.0 ns in shift, in the
constraints. The hand-off constraints give these budgets with the clock
arrival of the final layout resolved (section Views). ``rst_n`` and ``cfg_rst_n`` are asynchronous.

Seen from the clock pin, the models of run 016 give these worst figures by
port group.
Setup and hold are at the smallest slews. Clock-to-output is at the smallest
clock slew and 5 fF, the latest arc at SS and the earliest at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - output late, SS (ps)
     - output early, FF (ps)
   * - ``tin_data``
     - 64.5 / -21.9
     - 180.3 / 124.2
     -
     -
   * - ``tin_valid``
     - 122.2 / 37.3
     - 204.2 / 122.2
     -
     -
   * - ``tin_ready``
     -
     -
     - 658.8
     - 309.2
   * - ``tout_data``
     -
     -
     - 496.9
     - 235.2
   * - ``tout_valid``
     -
     -
     - 629.3
     - 282.8
   * - ``tout_ready``
     - 80.5 / 18.0
     - 208.7 / 125.5
     -
     -
   * - ``done``, ``error``
     -
     -
     - 535.3
     - 257.5
   * - ``reg_addr``, ``reg_req``, ``reg_we``, ``reg_wdata``
     - 746.4 / 351.2
     - 3.9 / 12.6
     -
     -
   * - ``reg_ack``, ``reg_rdata``
     -
     -
     - 421.4
     - 98.5

The input hold figures are large because the port registers are clocked about
310 ps after the clock pin at SS. They fall away once the top's tree delivers
``clk`` early, as above.


Resets
======

``rst_n`` (core) and ``cfg_rst_n`` (configuration) are active low and
asynchronous at the pins. Each enters a three-flop synchronizer in its own
domain, which asserts at once and releases three edges of that domain's clock
after the pin rises, so the top may drive both from any clock or none. The
pins are bounded to one core period (833 ps) to their synchronizers and have no
hold check.

Each reset must be held low for at least 8 ``cfg_clk`` cycles and 16 ``clk``
cycles, whichever is longer (specification, section Minimum reset length):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reset
     - Functional clocks
     - Shift (both clocks 10 ns)
   * - ``rst_n``
     - 32 ns
     - 160 ns
   * - ``cfg_rst_n``
     - 32 ns
     - 160 ns

While the core is in reset ``tin_ready``, ``tout_valid``, ``done`` and
``error`` are 0, and while the configuration domain is in reset ``reg_ack`` is
0 (interface specification, section Resets). The top may apply the two resets
alone, together or overlapping. Both clocks must run during a reset, because
every register but the synchronizers resets synchronously and every clock gate
opens during the core reset.

Outside a reset either clock may stop. Without ``cfg_clk`` the core runs on.
Without ``clk``, reads of ID, CONTROL and core status are acknowledged at
latency 1, core status from the last snapshot, and a clear waits until
``clk`` runs.


IR drop
=======

The limit is 3% of the supply on each rail, and it is shared between the block
and the top, whose drops add. Sign-off's static analysis in run 016 fed each
rail ideally at its 19 M7 pin shapes, at TT (0.7 V):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rail
     - Block's own drop
     - Limit
     - Left for the top
   * - VDD
     - 10.56 mV (1.51%)
     - 21 mV (3%)
     - 10.4 mV (1.49%)
   * - VSS
     - 8.31 mV (1.19%)
     - 21 mV (3%)
     - 12.7 mV (1.81%)

The top's drop from its bumps down to the M7 pins must stay within the last
column.


Hold margin
===========

Sign-off gave +9.5 ps of hold slack at FF (+19.2 ps at TT and +31.3 ps at SS,
run 016), and the flow repairs hold with a 10 ps margin. On this kit flat
timing of a block inside its top has read 4 to 6 ps worse hold than the block
alone, so the block keeps that margin. At the top about 3.5 ps may remain on
the worst path. We expect the top to time hold flat, with ``cfu.v`` and
``cfu.spef`` under the instance, rather than from the models alone.


Macro timing view
=================

The models were written with the block's own derates in the constraints (5%
on cells and nets, 10% on the macros), which moved their setup and hold arcs by
about 20 ps. The top must therefore not derate the ``cfu`` model cell again.

fakeram_256x64 has a typical Liberty view only. It stands in at SS and FF, with
a 10% derate (0.90 early, 1.10 late) in both modes. Every figure that rests on
paths through the macros is therefore an estimate. A trace of ``cfu.v`` of run
016 through its combinational cells found no port with a path to a macro pin,
so the models' port arcs do not rest on the macro view. Nor does the worst
setup path at SS in run 016, in sign-off (+7.7 ps) or in the router's timer
(+11.55 ps, which sets the models' minimum period of ``clk`` at SS, 821.5 ps).


Scan
====

The block has 16 scan chains on the ports ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``, all on the west edge. The flow swaps the flops for scan
flops after the floorplan and stitches the chains by location after global
placement. In run 016 chains 0 to 14 hold 1,160 or 1,161 core flops each and
chain 15 the 175 flops of the configuration domain. Synchronizer flops and the
macros are not scanned. Shift runs both clocks at 10 ns with ``scan_en`` at 1,
which opens every clock gate. Functional mode holds ``scan_en`` at 0, and the
top must do the same. Sign-off gave +84.5 ps of setup slack in shift at SS
(run 016). The chains are listed in the flow's ``scan_chains.tsv``, which is
not part of the hand-off.


Placing the block
=================

We placed two blocks side by side in a trial top, ``cfu_pair``, built from the
hand-off views alone (``make trial-top``, scripts in ``flow/top/``, run 015). The
abstract went in without a change to its pins or obstructions, every net routed
clean, and every M7 supply strap was joined to the top's grid. Repeated on the release views of run 017 (run 018), with the side pins
fed over the gap, every interface of both blocks met its budget at SS and FF,
flat and with the models, and the router and OpenROAD found no violation.

Spacing
-------

The abstract obstructs M1 to M7 over the whole block, so the only way to the side
pins of every block but the westmost is the gap west of it. Fed from the channel and the
cluster, half of the 118 side nets come down the gap from the north and half up
from the south, and 59 of them cross the line of the block's corner. On M5 and M7
the gap offers 20.8 and 15.6 tracks per um, so those nets need 1.6 um of gap at
full use of both layers. The trial routed them clean in gaps down to 2.016 um.

We recommend a gap of 10.656 um, which leaves about five times that need for the
nets between the tile-buffer channel and the matrix-multiply cluster, which must
pass between the blocks. The gap must be an odd multiple of 0.288 um:

- The tracks of M3 to M7 share a pitch of 0.576 um, and the block is 400.032 um
  wide, half a step off that pitch.
- A gap of n x 0.576 + 0.288 um keeps every copy's origin, and with it every block
  pin, on the top's tracks.

The trial's north and south margins are 14.976 um. Tile in and tile out need only
the straight run to the edge, and the margins were sized for the trial's west feed
below.

Feeding the side pins
---------------------

The block's side ports are budgeted for a BUFx2 driver and a 5 fF load, so their
top wires must stay short. Fed through the gap, the east block's side nets were 22
to 98 um long, and every port met its budget at SS and FF. Fed from the top's west
edge, around the west block, they were 440 to 505 um long without a buffer, and
``done``, ``error`` and the scan ports missed by up to 355 ps at SS. The clock then
reached the block pin with a slew of 586 ps, over the model's limit of 320 ps,
which also raised the model's hold times at ``tin`` and ``tout``.

We therefore expect the chip to feed each block's side pins through the gap next to
it, with at most about 100 um of wire, or to buffer longer nets.

Supplies at the top
-------------------

The trial's grid has 1.6 um straps on M8 (VDD and VSS pairs at a 10.8 um pitch)
and on M9 (21.6 um pitch), joined by V8 arrays at a cut pitch of 0.114 um. V7
arrays join M8 to the block's M7 straps wherever they cross, which gave each strap
8 or 9 arrays of 21 x 7 cuts. The technology's default V7 array passed the router's
rule check.

Timing at the top
-----------------

A top that times against the models must count the port budgets from the block's
registers, not from its clock pin, or the outputs lose about 300 ps at SS. The
models give that arrival only as the earliest and latest clock tree path behind the
pin. The trial counted from the block's clock pin plus midway between the two
(273.5 ps at SS and 172.4 ps at FF), which lies within 10 ps of the mean register
arrival that flat timing found (282.9 ps and 172.1 ps).

Flat timing, with ``cfu.v`` and ``cfu.spef`` under each instance, counts the budgets
from a register at that mean, with its own early and late arrival, as the block's
constraints do. On the trial's ports the models read up to 36 ps more setup slack
and 53 ps more hold slack than flat timing at SS, and up to 25 ps at FF. We
therefore time the ports flat, or keep that margin on the models' figures.

Each port net in ``cfu.spef`` holds only the part inside the block, from the pin to
the port buffer, and joins the top's own net of that port at the block's pin. The
top's parasitics must therefore be read before port paths are timed flat. Without
them the timer cannot reach a port net's loads from its driver, so it takes the
block's part as a lumped capacitance and loses its resistance. On the trial's
ports that moved the slacks by up to 1.8 ps. For its figures without top
wires, the trial reads the top's nets with no wire, each block pin joined to its
top pin.


Four-lane derivative
====================

``cfu_lanes4`` is the same unit with four lanes. Its ports, clocks, modes, port
budgets, resets, scan chains, pin sides and layers are those of ``cfu``, and the
sections above hold for it except where this one gives other figures.

The derivative is signed off by run 024, a whole sign-off run on the layout of
run 023 that gave SIGNOFF PASS with +3.0 ps of setup slack at SS and +9.6 ps of
hold slack at FF. Its first layout (run 021) had failed sign-off on setup at SS
by 7.8 ps (run 022), and run 023 changed only the placement. The views below were
built from the run 023 layout after run 024, and the trial top (run 025) reads
them. Every figure here is from that layout unless it names another run.

Views
-----

``make DESIGN=cfu_lanes4 views`` writes the same set as ``make views`` to
``build/lanes4/views``, from the derivative's final layout, and runs the same
check. ``make signoff-lanes4`` builds and checks them too. Every file carries the
design's name, and so do the LEF macro, the Liberty libraries and cell, the
netlist module, the SPEF design and the GDS top cell:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - Named inside
   * - ``cfu_lanes4.gds``
     - top cell ``cfu_lanes4``
   * - ``cfu_lanes4.lef``
     - macro ``cfu_lanes4``
   * - ``cfu_lanes4_func_ss.lib``, ``_func_ff.lib``, ``_shift_ss.lib``,
       ``_shift_ff.lib``
     - library ``cfu_lanes4_func_ss`` and so on, cell ``cfu_lanes4``
   * - ``cfu_lanes4.v``
     - module ``cfu_lanes4``
   * - ``cfu_lanes4.spef``
     - design ``cfu_lanes4``
   * - ``cfu_lanes4_func.sdc``, ``cfu_lanes4_shift.sdc``, ``cfu_lanes4_pins.csv``
     -

Both blocks' views can therefore sit in one library. The two GDS files share
only the standard cells, fakeram_256x64 and 11 via cells, each with the same
geometry in both (run 025). The hand-off constraints take the same Tcl variable
``cfu_corner`` as those of ``cfu``, so one setting serves both blocks.

On the run 023 layout the check passed with 636 ports, 670 pin shapes and 10,112
port times within 0.0010 ps. With the derivative's name it was seen to fail on
``cfu``'s LEF, FF functional model, GDS and SPEF given in place of the
derivative's. Those bad inputs were tried on the views of run 021 and not again.

Outline, pins and blockages
---------------------------

The LEF is a ``CLASS BLOCK`` macro of 381.780 x 95.445 um (36,439 um2) with its
origin at the die's lower left corner. The core is 377.460 x 88.830 um, and the
16 macros stand in a row along the north edge in pair order 0, 4, 1, 5, 2, 6, 3,
7. Pins keep the sides, layers and spacing of ``cfu``, at other positions
(``cfu_lanes4_pins.csv``, run 023 layout). Run 023 did not move a pin or a
strap, and its LEF and pin table are byte for byte those of run 021:

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Edge
     - Pins
     - Pin centres
   * - north
     - 258
     - x from 19.836 to 361.808 um, ``tin_valid`` at 190.524 um and
       ``tin_ready`` at 191.248 um
   * - south
     - 258
     - x from 13.884 to 367.760 um, ``tout_valid`` at 190.524 um and
       ``tout_ready`` at 191.248 um
   * - west
     - 118
     - y from 1.980 to 46.928 um, ``clk`` on top (M6, 46.928 um) and
       ``cfg_clk`` at 45.392 um

The abstract blocks M1 to M7 over the whole die, and draws nothing on V7, M8 or
M9, as for ``cfu``. VDD and VSS are each 18 straps on M7, 0.544 um wide, from y =
4.041 to 92.889 um and 21.6 um apart. The first VSS strap is centred at x = 4.160
um and the first VDD strap at 4.832 um.

The derivative is 4.563 um lower than ``cfu``. Behind it, a block origin lands on
the 0.576 um track pitch with a gap of n x 0.576 + 0.108 um (10.476 um is the
nearest to the recommended 10.656 um). The trial top placed it east of ``cfu``
only, so this gap rule is derived and not yet tried.

Clocks
------

Sign-off's clocks group gave in run 024:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk``, mean register arrival from the port
     - 300.1 ps
     - 223.3 ps
     - 179.8 ps
   * - ``cfg_clk``, mean register arrival from the port
     - 78.0 ps
     - 57.3 ps
     - 45.2 ps
   * - ``clk`` skew at the 759 port registers
     - 17.8 ps
     - 21.6 ps
     - 23.6 ps
   * - ``cfg_clk`` skew at the 54 port registers
     - 0.6 ps
     - 0.6 ps
     - 0.7 ps

The skew over all registers was 36.7 ps and the worst clock-pin slew 27.3 ps at
TT. The models of the run 023 layout give these clock tree paths at the smallest
input slew, and the hand-off constraints these reference arrivals:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (rise)
     - SS, min / max
     - FF, min / max
   * - ``clk`` clock tree path
     - 252.5 / 314.0 ps
     - 150.1 / 201.9 ps
   * - ``cfg_clk`` clock tree path
     - 60.4 / 66.1 ps
     - 36.7 / 40.6 ps
   * - ``clk`` reference register, early / late
     - 272.222 / 316.409 ps
     - 161.754 / 189.177 ps
   * - ``cfg_clk`` reference register, early / late
     - 71.721 / 84.897 ps
     - 41.857 / 48.799 ps

The SS functional model's minimum period of ``clk`` is 830.7 ps, within the 833
ps period, so a top that checks the minimum period of its block models will pass
the derivative. The margin is only 2.3 ps, close to the block's own worst setup
slack at SS in sign-off (+3.0 ps, run 024). On the views of run 021 the same
figure was 836.9 ps.

Ports
-----

Seen from the clock pin, the functional models of the run 023 layout give these
worst figures, in the same terms as for ``cfu`` (section Port budgets):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - setup SS / FF (ps)
     - hold SS / FF (ps)
     - output late, SS (ps)
     - output early, FF (ps)
   * - ``tin_data``
     - 38.0 / -17.9
     - 198.2 / 130.1
     -
     -
   * - ``tin_valid``
     - 93.6 / 46.7
     - 153.2 / 96.7
     -
     -
   * - ``tin_ready``
     -
     -
     - 619.9
     - 303.7
   * - ``tout_data``
     -
     -
     - 507.9
     - 231.5
   * - ``tout_valid``
     -
     -
     - 607.2
     - 250.8
   * - ``tout_ready``
     - 89.4 / 37.4
     - 205.0 / 129.2
     -
     -
   * - ``done``, ``error``
     -
     -
     - 557.9
     - 245.6
   * - ``reg_addr``, ``reg_req``, ``reg_we``, ``reg_wdata``
     - 619.9 / 301.0
     - -10.5 / 2.6
     -
     -
   * - ``reg_ack``, ``reg_rdata``
     -
     -
     - 380.4
     - 96.6

Sign-off gave +9.6 ps of hold slack at FF in run 024 (+18.0 ps at TT and +31.4 ps
at SS), so the hold margin of section Hold margin applies unchanged.

Power and IR drop
-----------------

On the four-lane workload sign-off gave 108.4 mW at TT in run 024, of which 61.5
mW in the macros, 9.3 mW in the clock network and 2.1 mW leakage. The macro power
is assumed, so this is an estimate.

Sign-off's static analysis in run 024 fed each rail ideally at its 18 M7 pin
shapes, at TT (0.7 V). The derivative leaves the top more of the shared 3% than
``cfu`` does:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rail
     - Block's own drop
     - Limit
     - Left for the top
   * - VDD
     - 6.11 mV (0.87%)
     - 21 mV (3%)
     - 14.9 mV (2.13%)
   * - VSS
     - 7.74 mV (1.11%)
     - 21 mV (3%)
     - 13.3 mV (1.89%)

Beside ``cfu``
--------------

Run 025 placed one ``cfu`` (release 1.0 views) and one ``cfu_lanes4`` (views of
the run 023 layout) east of it in a trial top, ``cfu_mixed`` (``make trial-top
TOP_DESIGN=cfu_mixed``), fed over the 10.656 um gap. Both abstracts went in
without a change to pins or obstructions, every net routed without a violation,
and every M7 strap of both blocks was joined to the top's grid. Every interface
of both blocks met its budget at SS and FF, flat and with the models. The
derivative's worst setup slack was +13.6 ps (tile out, flat at SS), and its worst
hold slack was +24.1 ps flat (tile in) and +24.4 ps with the models (scan), both
at FF.


Functional ECO min_pivot
========================

The ECO min_pivot (specification, section Functional ECO min_pivot) adds two
read-only registers, MIN_PIVOT (0x01C) and MIN_PIVOT_INFO (0x020), and a revision
field in ID to both blocks. Release 1.2 made it on each block's released routed
layout, and its hand-off views come from the ECO's layout, built at release 1.2's
commit (cdf16f2) with ``make views`` (``make DESIGN=cfu_lanes4 views``). From
revision 2 the registers are part of the block's sources. Sections above that name
runs of the released layouts keep their figures, and this section gives what moved.

For software, ID bits 7:4 read 1 on release 1.2 (0x43465518 at eight lanes,
0x43465514 at four). Release 1.1 gave the lane count in bits 7:0, so software that
decoded those eight bits must now take bits 3:0. A block without the ECO reads 0 at
both new addresses.

Views of ``cfu`` after the ECO
------------------------------

The ECO moves no pin, blockage or start cell, so ``cfu.lef`` is byte for byte
that of the released layout, and ``cfu_pins.csv`` is unchanged. The netlist, SPEF
and GDS carry the ECO's cells. Every timing model keeps its 927 arcs. The ones
that moved are the register port's, whose read multiplexer the ECO replaces, and
the minimum periods (run 030's layout against the released one, at SS):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Released
     - ECO
     - Change
   * - ``clk`` minimum period, SS / FF
     - 821.6 / 576.2 ps
     - 822.8 / 575.8 ps
     - +1.2 / -0.4 ps
   * - ``cfg_clk`` minimum period in ``func``, SS / FF
     - 914.2 / 511.2 ps
     - 996.4 / 551.6 ps
     - +82.2 / +40.5 ps
   * - ``cfg_clk`` minimum period in ``shift``, SS / FF
     - 819.2 / 416.2 ps
     - 901.4 / 456.6 ps
     - +82.2 / +40.5 ps
   * - register port setup arcs (``reg_addr``, ``reg_we``), SS
     - up to 809 ps
     - up to 871 ps
     - -130 to +84 ps
   * - largest change of any other arc, SS / FF
     -
     -
     - 15.3 / 6.5 ps (``tout_data``)

The views of ``cfu_lanes4`` after the ECO (run 031) behave the same way: its LEF
and pin table are byte for byte those of its released layout, every model keeps its
927 arcs, the ``clk`` minimum period moves from 830.7 to 830.7 ps at SS (579.6 to
579.9 ps at FF), the ``cfg_clk`` one in ``func`` from 753.7 to 773.4 ps at SS (435.2
to 466.2 ps at FF), the register port's setup arcs by up to 133 ps, and any other arc
by at most 14.4 ps at SS and 6.8 ps at FF.

The ``cfg_clk`` period stays far below its 4.0 ns, and the register port's budget
of 2.2 ns each way is met in the sign-off runs. The hand-off constraints resolve
the port delays on the ECO's layout, so ``cfu_func.sdc`` and ``cfu_shift.sdc``
differ from the released ones in those reference arrivals only.


Base-layer revision 2
=====================

Revision 2 is a full-layer layout of both blocks with the ECO ``min_pivot`` in
its sources, spare cells and a revision field that the metal layers set
(specification, section Base-layer revision 2). Its abstract is release 1.2's.
The LEF, the pin table and the outline are the same byte for byte, so the top
places the block as before. ``make abstract-compare`` checks the LEF, without its
generator comment, and the pin table against release 1.2's views. ID reads
0x43465528 at eight lanes and 0x43465524 at four, and the registers behave
otherwise as in release 1.2. The spare cells add about 0.08 mW of clock power and
1 uW of leakage at TT (estimates).

A later fix of this revision can be a metal-only change. It moves no cell, pin
or blockage, so it keeps the abstract (LEF, pins and outline), and the top
takes a new GDS, netlist, SPEF and timing models with ID bits 7:4 at 3 or more.

The timing models of ``cfu`` from run 038 against release 1.2's, in the
functional mode at SS (the views check's port tables). Ports not listed moved by
less than 10 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - release 1.2
     - revision 2
   * - ``done``, ``error``
     - clock to output, late
     - 529.6, 544.2 ps
     - 573.3, 574.4 ps
   * - ``reg_addr``, ``reg_req``, ``reg_we``
     - setup
     - 784.4, 426.5, 413.2 ps
     - 911.6, 495.9, 511.9 ps
   * - ``reg_ack``, ``reg_rdata``
     - clock to output, late
     - 411.2, 430.4 ps
     - 372.7, 390.6 ps
   * - ``tin_valid``
     - setup, hold
     - 121.9, 188.5 ps
     - 94.5, 164.8 ps
   * - ``tin_ready``, ``tout_valid``
     - clock to output, early
     - 604.7, 525.5 ps
     - 464.5, 445.9 ps
   * - ``scan_in``
     - hold
     - 191.1 ps
     - 150.5 ps

Every figure stays inside its port budget (sign-off slack and sdc checks of run
038). The register port's figures are against ``cfg_clk`` (4 ns), so its larger
setup times leave the 2.2 ns budget met. The early clock-to-output of
``tin_ready`` and ``tout_valid`` fell by 80 to 140 ps, which a top's hold
check on those nets must take into account. The models of ``cfu_lanes4`` are
compared in its own run record.

Release 1.3 holds revision 2 of both blocks. The trial top ``cfu_mixed``, built
from release 1.3's views alone, placed and routed as with the earlier views and
met every interface at SS and FF, with the models and flat (run 043). Its worst
flat slacks were +9.4 ps setup (``cfu_lanes4`` tile out, SS) and +16.2 ps hold
(``cfu`` register port, FF).


Metal-only change halt_on_error
===============================

Revision 3 is release 1.3's layout with the metal-only change halt_on_error
(specification, section Metal-only change halt_on_error). CONTROL bit 1,
HALT_ON_ERROR, lets the unit clear ENABLE by itself once the error flag is set
(interface specification, section Halt on error), and ID reads 0x43465538 at
eight lanes and 0x43465534 at four. Software reads ID bits 7:4 first, since
release 1.3 and earlier read 0 in CONTROL bit 1 and ignore its write.

The change keeps every cell of release 1.3 in its place, fill included, and the
ports, pins, pin order and outline (sign-off's frozen check, runs 045 and 046).
The LEF and the pin table of each block equal release 1.3's (``make
abstract-compare`` against release 1.3's views), so the top keeps the abstract
and takes a new GDS, netlist, SPEF and timing models. Against release 1.3's, no
port time of ``cfu``'s functional-mode models moved by more than 0.25 ps at SS
and 0.01 ps at FF, on ``done``'s required time, and none of
``cfu_lanes4``'s by more than 0.39 ps at SS and 0.67 ps at FF, on ``tout_ready``'s
arrival.

``make mask-list`` compares the change's GDS with release 1.3's layer by layer.
Every cell and macro placement is equal, and the shapes differ on these layers
only, so the change makes these masks anew (runs 045 and 046):

.. list-table::
   :header-rows: 1

   * - Block
     - Metal layers (GDS layer/datatype)
     - Via layers
   * - ``cfu``
     - M1 to M7 (19/0, 20/0, 30/0, 40/0, 50/0, 60/0, 70/0)
     - V1 to V6 (21/0, 25/0, 35/0, 45/0, 55/0, 65/0)
   * - ``cfu_lanes4``
     - M1 to M6
     - V1 to V5

M1 changes where the router's vias land on it. The front-end layers, V0, the
pin and label datatypes and M8 and M9 are equal, and in ``cfu_lanes4`` M7 and V6
too. A top that carries both blocks makes the union anew, M1 to M7 and V1 to
V6.


Not checked
===========

- The trial top (run 015) was timed flat on its port paths only, without the
  blocks' internal exceptions. No GDS, DRC, LVS or IR drop of a top has been run.
- The GDS was checked for its top cell and extent only. It was not compared
  with the abstract shape by shape, and no DRC or LVS was run on the views
  themselves. Sign-off ran both on the same GDS in run 016, DRC on 91 of the
  die's 451 windows and LVS as a trace of metal and vias to the cells' pins.
- There is no model at TT.
- The hand-off constraints were compared with the project's in the router's
  timer only, on the flow's parasitics. No top's tool has read them.
- The derivative's trial tops (runs 025 and 043) placed it east of ``cfu`` only
  and timed it in functional mode only.
- The abstract of run 016, without implant obstructions, has been placed only
  in the small trial top above. The trial top (run 015) read that of run 013,
  with the same pins and straps and with implant obstructions.

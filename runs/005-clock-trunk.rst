Clock trunk against the stock tree
==================================

The plan brings ``clk`` in at the west end and runs a buffered trunk east along the
boundary between the macro row and the logic region, with the tree builder building the
leaves below its taps. We built that trunk and compared it with the stock tree builder on
the same placed design (netlist of commit 6fb4457, 77,373 synthesized cells), through the
clock tree step and its timing repair.

Trunk
-----

``flow/clock_trunk.tcl`` (selected by ``CLOCK_TRUNK=1``) places a balanced binary tree of
BUFx12 cells 3 um below the macro row, four levels from the middle of the strip to eight
taps, one below each channel. Every sink of ``clk`` moves to the nearest tap, and the tree
builder is given the tap nets, the nets behind the lane gates and ``cfg_clk``.

The builder then builds each listed net as a tree of its own and balances none of them
against the others::

  Clock net "clock_trunk_net_0_4" has 2020 sinks.
   Latency 82.3 - 117.4 ps, skew 35.2 ps, largest slew at a register 59.3 ps
  Clock net "_016641_" has 334 sinks.
   Latency 96.3 - 97.6 ps, skew 1.3 ps

The 2,680 registers behind the eight lane gates come the gate delay and a whole tree
later than the rest, and the tap trees differ among themselves by up to 35 ps.

Results
-------

Slow corner, placement parasitics, after the repair of the clock tree step. The spread is
that of the registers' clock latency, midway between early and late, macros left out.

.. list-table::
   :header-rows: 1

   * - tree
     - mean latency (ps)
     - spread (ps)
     - setup WNS (ps)
     - hold WNS, fast (ps)
     - hold buffers
     - cells without taps
   * - stock builder
     - 328
     - 34
     - +22.8
     - +7.6
     - 3,599
     - 86,269
   * - trunk
     - 388
     - 133
     - +1.7
     - +6.9
     - 5,888
     - 88,859

Decision
--------

The trunk costs 60 ps of insertion, four times the spread and 2,300 more hold buffers, and
takes 21 ps of setup slack. Only the macro gates did better on it: one level up the tap
trees, whose levels lie closer together, put them within 6 ps of 50 ps ahead. Balancing
the gated branches by hand would bring back what the builder already does, so we keep the
stock builder and give its root levels the trunk's rule (``clock_trunk``, set in
``flow/clock_tree_pre.tcl``). The trunk script stays in the flow behind ``CLOCK_TRUNK``
for a later attempt.

The rule is double spacing at the least width. ASAP7's width tables have no double width
on any layer (M4 allows 0.024 um and then 0.12 um), and with one the router wrote 1,012 um
of the root nets as taper without the rule's spacing either (DRT-9973, DRT-9919). With
spacing alone it wrote none (``DRT-9922 0 um ... written as TAPER``).

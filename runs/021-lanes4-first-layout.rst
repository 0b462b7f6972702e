Four-lane derivative, first layout
==================================

``make DESIGN=cfu_lanes4 eco THREADS=8`` took the derivative from its frozen
netlist (commit 9fdeee1, RTL of 2e5d00c) to its final layout in 4 min 29 s of
wall time, with 2.4 GB in its largest process. The flow is ``cfu``'s with the
derivative's outline, the macro pairs in the order 0, 4, 1, 5, 2, 6, 3, 7 and the
west pins starting 1 um above the die's edge.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (flow)
     - TNS
     - other
   * - placement, ideal clocks
     - -29.9 ps
     - -396 ps
     - 66.7% utilization, 16 chains (15 of 1,020 flops, 1 of 175), 7 flop copies
   * - global route
     - -7.0 ps
     - -12.7 ps
     - no overflow left after the router's passes
   * - routed, final report
     - -4.1 ps
     - -6.3 ps
     - 0 router violations, hold met at both corners
   * - ECO stage
     - -4.0 ps
     - -5.7 ps
     - hold +9.4 ps at FF, 23.3% LVT and 76.7% RVT, 0 router violations

The worst path runs from bank 0's buffer-0 macro at the west end into lane 0's
first multiply stage:

::

  u_store.g_buffer[0].g_bank[0].u_sram.u_macro/clk     294.1 ps (clock arrival)
  .../rd_out[41]                                       533.9
  u_engine.g_lane[0].u_lane.u_multiply.stage1_partial[3][24]/D  1067.3
  slack (VIOLATED)                                     -3.9

The layout picture (``doc/img/cfu_lanes4_layout.png``) shows why. The
accumulator and row tail were placed at the west end under pair 0 instead of at
the centre, and lane 0 sits under pairs 4 and 1, about one pair east of where
the plan puts it, so bank 0's read data crosses about 60 um more than planned.
The floorplan check passes on the placed design (pair order, orientations,
channels of 13.74 um, pins, keep-outs, chains, layers). Not tried yet: region
constraints that hold each lane under its two pairs and the row tail at the
centre, and a larger macro clock lead for bank 0.

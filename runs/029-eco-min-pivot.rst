Run 029: functional ECO min_pivot on the released layouts
==========================================================

The ECO adds MIN_PIVOT and MIN_PIVOT_INFO (specification, section Functional ECO
min_pivot) to the released routed layouts of ``cfu`` and ``cfu_lanes4`` without
running the flow again. ``make min-pivot`` synthesizes the patched RTL with the
project's synthesis script, compares it with the release's netlist, and
``flow/min_pivot.tcl`` copies the new and changed registers' cones into the routed
database, sweeps the gates left dead, places, clocks and stitches the new flops,
repairs what the change touched, routes incrementally, fills and writes the GDS as
the flow variant ``base_min_pivot``. The released layout is rebuilt first by the
frozen scripts; its slack (``signoff run ... --only slack``) is exactly that of
runs 026 and 027.

Finding the change
------------------

A structural hash of each register's fan-in cone flagged about 16,000 registers of
``cfu``, because synthesis of the patched RTL reshuffled logic far from the change.
``scripts/changed_registers.py`` therefore sends the restructured cones to a swept
miter and keeps only what it cannot prove equal: 247 new registers and 32 changed
ones (``u_regs.reg_rdata_q``, 31 bits, and ``u_regs.reg_ack_q``), exactly the
set that the patch changes. With the two netlists swapped the script fails. Where a
gate of the routed release already computes a needed net, the plan takes it rather
than a copy (81 nets in ``cfu``, 31 in ``cfu_lanes4``). A first version matched
those gates by name and took one behind an inverter pair that the flow had
inserted, which broke two registers in the equivalence check. It now judges reuse
on the routed netlist's own structure, inverter pairs seen through.

What failed on the way
----------------------

All on ``cfu``, slow corner, in the ECO's own session with both corners loaded.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - layout
     - setup after
     - worst path and cause
   * - first, 31-bit compare in the tracker's load
     - -136.6 ps
     - ``pivot_value[0]`` through the compare into ``min_value``: the compare and the
       load enable of 31 flops in one cycle
   * - compare registered with the pivot
     - -130.7 ps
     - ``u_subtract.y[1]`` into ``pivot_smaller``: synthesis built the 31-bit compare
       as a ripple of 20 gates (727 ps, mostly OA332)
   * - compare registered in two halves
     - -28.5 ps
     - ``u_subtract.y[20]`` into the reciprocal square root's multiplier: the new
       cells, placed at their pins' centroid and legalized, loaded the subtractor's
       copy far from its old loads; hold -24.1 ps on
       ``u_regs.u_core_state_sync``, after 24 new flops hung on one ``cfg_clk`` leaf
   * - final stage
     - +10.4 ps
     - ``u_subtract.y[7]`` into the multiplier, a path of the release (+11.4 ps
       before)

The first two rows led to RTL patch changes: the compare is registered in two
halves (bits 30:16 below and equal, bits 15:0 below) and joined in the next cycle,
which the row tail's assertion that pivot starts are at least 24 cycles apart
covers. The third led to layout changes: the new cells are placed by an incremental
timing-driven global placement with every start cell locked and untouchable, a
second repair runs on the extracted routes (the estimates at placement read 60 to
75 ps worse than the real wires), and no clock leaf takes more than three new
flops (``cfg_clk`` has too few leaves for three each, so a full leaf gives way to
the one with fewest). Setup repair moves no cell, and a start cell that hold repair
shifts is put back before legalization (one buffer in each block).

Final ECO
---------

.. list-table:: ECO record (``min_pivot.rpt``), both blocks
   :header-rows: 1

   * - figure
     - ``cfu``
     - ``cfu_lanes4``
     - goal
   * - cells added
     - 1,089
     - 1,062
     - at most 1,500
   * - of which flops, copied gates, placement buffers, repair buffers, hold buffers
     - 247, 658, 125, 3, 56
     - 247, 713, 78, 1 (setup repair then removed 3 of the placement buffers), 26
     -
   * - cells removed (dead gates of the old cones)
     - 94
     - 92
     - at most 600
   * - start cells resized, moved
     - 0, 0
     - 0, 0
     - at most 100, 0
   * - nets routed again (ECO record / sign-off frozen check)
     - 1,666 / 1,903
     - 1,595 / 1,836
     - at most 3,000
   * - router violations
     - 0
     - 0
     -

.. list-table:: Slack in the ECO session, both corners loaded, ps
   :header-rows: 1

   * - block
     - slow setup before / after
     - slow hold before / after
     - fast setup before / after
     - fast hold before / after
   * - ``cfu``
     - +11.4 / +10.4
     - +31.7 / +31.5
     - +210.5 / +212.4
     - +9.5 / +8.8
   * - ``cfu_lanes4``
     - +2.1 / +2.3
     - +31.1 / +24.4
     - +179.1 / +204.7
     - +6.7 / +8.6

The estimate before the first run was 1,030 cells added and 300 removed. Fewer were
removed because the plan reuses gates of the old cones instead of copying them.
Sign-off's frozen check counts every removed gate under the placement item, so
the configurations list them under ``except`` with their reason; it counts no
filler.

Not checked here
----------------

The fast-corner hold of the ECO session ends at 8.8 and 8.6 ps, under the flow's
10 ps margin, since hold repair runs only on negative slack; sign-off's figures are
in run 030. The 32 changed registers are those the sweep could not prove equal,
not proved different; copying them is safe either way, and the equivalence check
passes on the result.

Four-lane derivative, first whole sign-off run
==============================================

``make signoff-lanes4 THREADS=8 SIGNOFF_ARGS=--record`` ran on the run 021
layout, in 36 min 25 s of wall time. The machine's used memory peaked at 30.5 GB.

::

  FAIL  slack        41 of 42 items passed, 492 s
          fail setup/func/SS: -0.007822 ns (at least 0), u_engine.u_writeback.even_hold[20]$_DFF_P_/QN to u_store.g_buffer[0].g_bank[4].u_sram.u_macro/wd_in[20]; 4 of 32190 endpoints miss, by 0.01302 ns in all
  SIGNOFF FAIL cfu_lanes4 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: bench on the RTL (14,965 cycles per tile against the
goal of 20,000), gate simulation of the synthesized and routed netlists,
coverage (99.4% lines, 99.1% branches), mutants (93.3%, control 95.0%),
equivalence, the RTL compare with the seven copies listed, crossings, hold at
every corner (+9.3 ps at FF), electrical, clocks (309 ps insertion, 30.5 ps
skew, 17.4 ps port skew), routing, the grid, static IR drop (0.94%, 6.6 mV),
DRC and LVS.

Own checks in the same call:

::

  route check: 0 router violations, worst setup slack -4.09 ps, setup violations 3, ...
  worst TT 21.4 ps, worst SS 29.3 ps, limit 60 ps at TT: 0 of 16 pins over
  check_floorplan: pass
  worst -3.8 ps (lane multiply stage 1), best 78.3 ps (accumulator stage 2), spread 82.1 ps
  outputs over 24 loads: 0, over 24 on the flop's own net: 0
  vt_share: pass, SLVT 0.0% of 25% allowed

The scan shift, the equivalence step and the copy equivalence stopped on scripts
that still named the top ``cfu`` or missed a repair buffer in front of a copy's D.
After those fixes they were run again on the same layout: 16 chains shift end to
end, the final netlist with its seven copies merged back is proved equal to the
RTL (exit 0), and the copy region is proved equal. The copy check is seen to
fail with one copy's D rewired, and still passes on release 1.0's netlist.

Worst paths
-----------

Setup at SS in the functional mode (``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1
   :widths: 36 36 16 12

   * - Start
     - End
     - Unit and stage
     - Slack
   * - ``u_engine.u_writeback.even_hold[20]``
     - bank 4 macro, buffer 0, ``wd_in[20]``
     - write-back to the store
     - -7.8 ps
   * - bank 0 macro, buffer 0, ``rd_out``
     - ``u_engine.g_lane[0].u_lane.u_multiply.stage1_partial[3][24]``
     - lane 0, multiply stage 1
     - -2.9 ps
   * - ``u_engine.u_writeback.even_hold[14]``
     - bank 7 macro, buffer 1, ``wd_in[14]``
     - write-back to the store
     - -2.2 ps

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 36 36 16 12

   * - Start
     - End
     - Unit and stage
     - Slack
   * - ``u_engine.u_row_tail.u_rsqrt.held_infinity``
     - ``u_engine.u_row_tail.scale[0][18]``
     - reciprocal square root to the scaler
     - +9.3 ps
   * - ``u_engine.u_write_delay.stage[18][12]``
     - ``u_engine.g_lane[2].u_lane.u_multiply.stage1_partial[1][9]``
     - write delay line to lane 2
     - +9.3 ps
   * - ``u_engine.g_halves.u_add.stage1_sign``
     - ``u_engine.g_halves.u_add.stage1_special_sign``
     - half-sum adder, stage 1
     - +9.7 ps

All four setup misses touch a macro, whose timing view is typical only, so they
are estimates. The write-back registers sit at the centre and drive the write
data of all eight channels. Next we would try a copy of the write-back data
register in each half of the strip (as the bank address registers have), region
constraints that keep lane 0 under pairs 0 and 4, and then an ECO round on the
routed design with sign-off's parasitics. The hold paths need nothing while they
stay positive.

Against ``cfu`` (run 020)
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfu``, run 020
     - ``cfu_lanes4``, run 022
   * - synthesized cells, placed cells
     - 79,408, 89,163
     - 65,439, 73,383
   * - die
     - 40,006 um2
     - 36,439 um2
   * - setup SS func, hold FF
     - +7.7 ps, +9.5 ps
     - -7.8 ps, +9.3 ps
   * - IR drop
     - 1.51%
     - 0.94%
   * - power on the workload, TT
     - 121.7 mW
     - 108.3 mW (61.5 mW macros, 9.3 mW clock)
   * - tile time
     - 7,537 cycles
     - 14,965 cycles
   * - per-stage slack, worst and spread
     - +13.1 ps, 60.6 ps
     - -3.8 ps, 82.1 ps
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on slack alone, listed in ``signoff/pending``

Not run on the derivative: its hand-off views and a trial top.

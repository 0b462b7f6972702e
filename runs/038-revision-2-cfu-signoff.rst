Run 038: whole sign-off of revision 2, cfu
==========================================

Run 038 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 4b6ee1a, in
a checkout whose build folder started empty. The call synthesized the frozen
revision 2 RTL (87cdc51), laid the block out with the spare cells, ran the ECO
stage, the whole sign-off run of ``signoff/cfu.toml``, the route check, macro
clock slew, floorplan check (placed and final), spare check (placed and final),
per-stage slack, fanout, Vt share, scan shift, both equivalence steps and the
views with their check. It took 60 minutes (3,573 s), 37 of them in the sign-off
command.

::

  SIGNOFF PASS cfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  check_floorplan: pass        (placed design and final layout)
  check_spares: pass           (placed design and final layout)
  stage_slack: pass            worst 13.2 ps (lane multiply stage 1), best 123.6 ps (accumulator stage 2), spread 110.4 ps
  fanout_check: pass
  vt_share: pass, SLVT 0.0% of 25% allowed
  scan_shift: pass, 16 chains
  copies_equivalence: pass
  views check: PASS

The equivalence step proved ``build/copies/merged.v``, the final netlist with its
flop copies merged back, equal to the RTL (exit 0). Its full log is kept in the
equivalence job's folder below ``build/flow/objects/asap7/cfu/base/``.

``make abstract-compare REFERENCE_VIEWS=DIR``, with DIR the views that release
1.2's own commit (cdf16f2) built, then gave::

  cfu: LEF (636 pins,   SIZE 400.032 BY 100.008 ;) and pin table equal to DIR

so the top takes revision 2 without a pin, order or outline change.

Release 1.2 against revision 2
------------------------------

Release 1.2's figures are those of run 032 (the ECO min_pivot on release 1.1's
layout). Both run the same RTL function, so the figures compare a layout with an
ECO against a full-layer layout of the same logic with spare cells.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 032)
     - revision 2 (run 038)
   * - setup at SS, func / shift
     - +8.7 / +88.0 ps
     - +15.2 / +133.1 ps
   * - hold at FF / TT / SS
     - +8.8 / +17.0 / +31.5 ps
     - +8.8 / +17.7 / +32.1 ps
   * - clock insertion at SS, port skew, skew over all registers
     - 312, 28.4, 41.8 ps
     - 309, 19.8, 30.6 ps
   * - cells synthesized, placed
     - 79,067, 90,158
     - 78,768, 90,604
   * - hold buffers
     - 3,287
     - 3,590
   * - utilization at floorplan (flow, cells only), placed
     - 62.0% (release 1.0's netlist), 68.8%
     - 65.7% without the spares and 66.1% with them, 68.7%
   * - wire length, vias
     - 507,268 um, 861,590
     - 490,598 um, 863,537
   * - power on the workload at TT (estimate)
     - 122.2 mW
     - 122.0 mW
   * - of it leakage, clock, sequential
     - 2.094, 10.66, 29.94 mW
     - 2.095, 10.68, 30.20 mW
   * - static IR drop
     - 1.51%
     - 1.30%
   * - per-stage slack, worst and spread
     - +12.3 ps, 54.9 ps
     - +13.2 ps, 110.4 ps

Worst three setup paths at SS (func)::

  release 1.2   8.7 ps  u_engine.g_channel[7].u_channel.ce -> u_status.write_seen_q[3]
                9.0 ps  u_engine.g_channel[7].u_channel.ce -> u_status.write_seen_q[1]
                9.0 ps  u_engine.g_channel[7].u_channel.ce -> u_status.write_seen_q[2]
  revision 2   15.2 ps  g_buffer[0].g_bank[5].u_sram.u_macro -> g_lane[5].u_multiply.stage1_partial[7][21]
               19.6 ps  g_buffer[0].g_bank[5].u_sram.u_macro -> g_lane[5].u_multiply.stage1_partial[5][25]
               19.7 ps  g_buffer[0].g_bank[5].u_sram.u_macro -> g_lane[5].u_multiply.stage1_partial[7][22]

Worst three hold paths at FF (func)::

  release 1.2   8.8 ps  u_status.min_pivot_s_q[3] -> g_lane[0].u_multiply.stage1_partial[2][2]
                9.3 ps  u_regs.tile_count_q[2] -> u_regs.latest_tile_q[4]
                9.3 ps  u_status.min_pivot_q[13] -> g_lane[1].u_multiply.stage2_sign
  revision 2    8.8 ps  u_engine.u_write_delay.stage[17][10] -> g_lane[5].u_multiply.stage1_partial[0][4]
                9.7 ps  u_engine.u_write_delay.stage[21][11] -> g_lane[5].u_multiply.stage1_partial[0][0]
                9.8 ps  g_level1[3].u_add.stage2_exponent[3] -> g_level1[3].u_add.stage2_exponent[2]

The worst setup path is again bank read data into a lane multiplier, which rests on
the macro's typical-only view (an estimate). Release 1.2's worst path was the
channel write enable into the status block, a path the ECO's placement had
lengthened. Hold at every corner stays within 1 ps of release 1.2, all of it on
the 10 ps hold margin that the flow repairs to.

Figures that moved
------------------

- Shift-mode setup rose from +88.0 to +133.1 ps. The worst shift path is the
  clear's crossing (``clear_tile_q`` to the status counters), bounded to one core
  period. In release 1.2 the ECO's new cells sat beside it at the west end and its
  registers were placed for release 1.1's logic. Placed afresh, the path is
  shorter.
- Hold buffers rose by 303 (9%). Counted by the first register or macro that each
  buffer chain reaches, 136 more sit before macro pins, 85 more before tile-in
  registers and 56 more before tile-out registers, and 167 fewer before the lane,
  tree and row-tail registers. The register tree is tighter than release 1.2's
  (skew 30.6 against 41.8 ps), while the macro gates are hung by the same rule, so
  the macros' lead over the registers that feed them differs from release 1.2's.
  We have not separated this from placement noise. Total power did not rise
  (122.0 against 122.2 mW). Sequential power rose by 0.26 mW, which the 140
  clocked spare flops and the extra hold buffers share.
- Per-stage slack spread rose from 54.9 to 110.4 ps, within the 120 ps limit. The
  spread is set by accumulator stage 2 (+123.6 ps), not by a slower worst stage
  (+13.2 ps against +12.3 ps). We have not traced why that stage gained slack.
  (Run 041's record later traced it to the synthesized netlist: the stage's worst
  path has 9 gates against 13 in release 1.2.)
- IR drop fell from 1.51% to 1.30%, and wire length by 3.3%, since the logic was
  placed together rather than beside an ECO's new cells.
- Leakage rose by 0.7 uW, against the specification's estimate of 1.17 uW for the
  spare cells.

Not run in this call: a trial metal-only change that uses the spares (a register
field, or revision 3). The sign-off's frozen check was not applicable, since this
configuration has no [frozen] table.

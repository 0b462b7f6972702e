Run 039: whole sign-off of revision 2, cfu_lanes4
=================================================

Run 039 is ``make signoff-lanes4 THREADS=8 SIGNOFF_ARGS=--record`` at commit 0c68642
(the merge of run 037's clock fix), in a checkout whose ``build/lanes4`` started empty. The call
synthesized the frozen revision 2 RTL, laid the block out with the spare cells and
the BUFx12 drivers of the macro gate nets (run 037), ran the ECO stage, the whole
sign-off run of ``signoff/cfu_lanes4.toml``, every own check with the spare check,
both equivalence steps and the views with their check.

::

  SIGNOFF PASS cfu_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  route check: pass            (routed and final)
  check_floorplan: pass        (placed design and final layout)
  check_spares: pass           (placed design and final layout)
  worst 4.3 ps (lane multiply stage 2), best 108.1 ps (accumulator stage 2), spread 103.7 ps
  fanout_check: pass           (38 flop copies)
  vt_share: pass, SLVT 0.0% of 25% allowed
  scan_shift: pass, 16 chains
  copies_equivalence: pass
  macro clock slew: worst TT 20.5 ps, worst SS 28.5 ps, limit 60 ps at TT

The equivalence step proved ``build/lanes4/copies/merged.v``, the final netlist
with its 38 flop copies merged back, equal to the RTL (exit 0). Its full log is
kept in the equivalence job's folder below
``build/lanes4/flow/objects/asap7/cfu_lanes4/base/``.

::

  views check: PASS
  cfu_lanes4: LEF (636 pins,   SIZE 381.78 BY 95.445 ;) and pin table equal to DIR

DIR holds the views that release 1.2's own commit (cdf16f2) built. The call took
49 minutes (2,966 s).

Release 1.2 against revision 2
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 033)
     - revision 2 (run 039)
   * - setup at SS, func / shift
     - +2.9 / +68.3 ps
     - +5.6 / +99.0 ps
   * - hold at FF / TT / SS
     - +8.0 / +16.3 / +21.8 ps
     - +9.6 / +16.8 / +31.7 ps
   * - clock insertion at SS, port skew, skew over all registers
     - 300, 23.5, 36.6 ps
     - 305, 14.3, 27.1 ps
   * - cells synthesized, placed
     - 66,799, 75,185
     - 66,215, 76,446
   * - hold buffers
     - 2,686
     - 2,994
   * - utilization at floorplan (flow, cells only), placed
     - 62.0% (release 1.1's netlist), 68.5%
     - 66.1% without the spares and 66.5% with them, 68.9%
   * - spare cells
     - none
     - 30 clusters, 822 spares and 274 tie cells, 123.0 um2
   * - wire length
     - 485,405 um
     - 486,845 um
   * - power on the workload at TT (estimate)
     - 108.9 mW
     - 110.1 mW
   * - of it leakage, clock, sequential
     - 2.087, 9.37, 25.28 mW
     - 2.089, 10.25, 25.50 mW
   * - static IR drop
     - 1.11% (7.7 mV)
     - 1.09% (7.6 mV)
   * - per-stage slack, worst and spread
     - +2.8 ps, 61.2 ps
     - +4.3 ps, 103.7 ps

Worst three setup paths at SS (func)::

  release 1.2   2.9 ps  g_buffer[0].g_bank[0].u_sram.u_macro -> g_lane[0].u_multiply.stage1_partial[3][24]
                4.6 ps  g_buffer[0].g_bank[0].u_sram.u_macro -> g_lane[0].u_multiply.stage1_partial[3][23]
                8.8 ps  u_rsqrt.u_multiply.stage1_partial[1][0] -> u_rsqrt.u_multiply.stage2_significand[13]
  revision 2    5.6 ps  u_tile_out.skid_count_q[0] -> u_tile_out.read_address_q[1][5]
                7.4 ps  g_buffer[0].g_bank[2].u_sram.u_macro -> g_lane[2].u_multiply.stage1_partial[6][18]
                8.5 ps  g_buffer[0].g_bank[2].u_sram.u_macro -> g_lane[2].u_multiply.stage1_partial[1][24]

Worst three hold paths at FF (func)::

  release 1.2   8.0 ps  u_status.min_pivot_q[8] -> u_status.min_pivot_q[14]
                9.3 ps  u_regs.reg_rdata_q[10] -> u_regs.reg_rdata_q[12]
                9.4 ps  u_regs.latest_tile_q[0] -> u_regs.error_q
  revision 2    9.6 ps  u_regs.first_column_q[5] -> u_regs.tile_cycles_q[18]
                9.8 ps  u_regs.first_tile_q[3] -> u_regs.min_tile_q[5]
                9.9 ps  u_regs.tile_cycles_q[5] -> u_regs.first_column_q[0]

Bank read data into a lane multiplier rests on the macro's typical-only view, so
those margins are estimates. The worst path is now inside the tile-out unit, which
release 1.2 left at more than 9 ps.

Figures that moved
------------------

- Setup held at a few picoseconds only after run 037's fix. Without it, a BUFx4 of
  the register tree took five macro gates when they were moved one level up, ran
  at 170 ps slew and clocked banks 1, 4 and 5 after the registers (-41.9 ps in the
  flow, run 036).
- Clock power rose by 0.87 mW (9%) and total power by 1.24 mW. The two tree
  buffers made BUFx12 drive the macro gate nets, which reach out to the channels,
  and the 124 spare flops add clock pins (about 0.07 mW by the specification's
  estimate). We have not split the rise between the two. (Run 041's record
  later split it by cell: the tree builder's move to BUFx12 leaves gave the
  0.87 mW, and the spare flops 0.18 mW outside the clock figure.)
- Hold buffers rose by 308 (11%), as in ``cfu`` (run 038), where the added
  buffers sit before the macro pins and the tile-in and tile-out registers. Not
  separated from placement noise here either.
- Shift-mode setup rose from +68.3 to +99.0 ps. The clear's crossing, which the
  ECO's new cells had slowed in release 1.2 (run 032), is placed afresh.
- Per-stage slack spread rose from 61.2 to 103.7 ps, within the 120 ps limit,
  set by accumulator stage 2 (+108.1 ps), as in ``cfu``.

Not run in this call: a trial metal-only change that uses the spares. The frozen
check was not applicable, since this configuration has no [frozen] table.

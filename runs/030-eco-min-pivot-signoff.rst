Runs 030 and 031: whole sign-off of the ECO min_pivot
=====================================================

Run 030 is ``make signoff SIGNOFF_ARGS=--record`` and run 031 ``make
signoff-lanes4 SIGNOFF_ARGS=--record``, at commit 8bea494 with the layouts of run
029. Each call rebuilds the released layout from the frozen scripts (unchanged, so
make found it built), applies the ECO and runs the ECO's configuration
(``signoff/cfu_min_pivot.toml``, ``signoff/cfu_lanes4_min_pivot.toml``), then the
route check, macro clock slew, floorplan check (placed design and ECO layout),
per-stage slack, fanout, Vt share, scan shift, both equivalence steps against the
patched RTL, and the views with their check.

::

  SIGNOFF PASS cfu_min_pivot: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cfu_lanes4_min_pivot: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       6 of 6 items passed
          note: placement: frozen.except allows 94 changes      (92 in run 031)
  PASS  goals        7 of 7 items passed
  PASS  equiv        6 of 6 items passed
          note: compared only with scan_en = 0

Every own check passed in both calls, and both equivalence steps ended with exit 0
and a proved copy region. The whole sign-off run took 43 minutes for ``cfu`` and
40 minutes for ``cfu_lanes4``.

.. list-table:: Sign-off figures, released layout (runs 026 and 027) against the ECO layout
   :header-rows: 1

   * - figure
     - ``cfu`` 026
     - ``cfu`` 030
     - ``cfu_lanes4`` 027
     - ``cfu_lanes4`` 031
   * - setup at SS, func / shift
     - +7.7 / +84.5 ps
     - +8.7 / +88.0 ps
     - +3.0 / +84.3 ps
     - +2.9 / +68.3 ps
   * - hold at FF / TT / SS
     - +9.5 / +19.2 / +31.3 ps
     - +8.8 / +17.0 / +31.5 ps
     - +9.6 / +18.0 / +31.4 ps
     - +8.0 / +16.3 / +21.8 ps
   * - clock insertion at SS, port skew, skew
     - 311, 28.6, 43.6 ps
     - 312, 28.4, 41.8 ps
     - 300, 23.6, 36.7 ps
     - 300, 23.5, 36.6 ps
   * - IR drop
     - 1.51%
     - 1.51% (10.6 mV)
     - 1.11%
     - 1.11% (7.7 mV)
   * - power on the workload (estimate)
     - 121.7 mW
     - 122.2 mW
     - 108.4 mW
     - 108.9 mW
   * - cells synthesized, placed
     - 79,408, 89,163
     - 79,067, 90,158
     - 65,439, 74,215
     - 66,799, 75,185
   * - per-stage slack, worst and spread
     - +13.1, 60.6 ps
     - +12.3, 54.9 ps
     - +2.9, 61.1 ps
     - +2.8, 61.2 ps
   * - SLVT share, flops over 24 loads
     - 0%, 0
     - 0%, 0
     - 0%, 0
     - 0%, 0
   * - coverage, lines / branches
     - 99.2 / 99.0%
     - 99.3 / 99.1%
     - 99.4 / 99.1%
     - 99.3 / 98.9%
   * - mutants, all / control
     - 93.3 / 90.0%
     - 93.3 / 90.0%
     - 93.3 / 95.0%
     - 93.3 / 95.0%

The synthesized counts differ in kind: the release's is the frozen RTL, the ECO's the
patched RTL, each from its own synthesis. The setup figures are estimates, since the
worst paths of ``cfu_lanes4`` and several of ``cfu`` touch the macros' typical-only
view.

Three worst paths
-----------------

``cfu`` at SS, setup. Before (run 026): ``g_channel[7].u_channel.ce`` into
``u_status.write_seen_q[1]`` and ``[2]`` (+7.7 ps each) and ``[3]`` (+8.4 ps). After:
the same paths, ``write_seen_q[3]`` +8.7 ps and ``[1]``, ``[2]`` +9.0 ps.

``cfu`` at FF, hold. Before: ``g_lane[6].u_lane.pivot[4][14]`` into ``pivot[4][12]``
(+9.5 ps), ``g_level1[3]`` adder ``stage1_special_sign`` into
``stage1_significand_large[22]`` (+9.5 ps), ``g_lane[4].u_lane.pivot[9][30]`` into
``pivot[11][29]`` (+9.8 ps). After: ``u_status.min_pivot_s_q[3]`` into
``g_lane[0]``'s multiplier (+8.8 ps), ``u_regs.tile_count_q[2]`` into
``latest_tile_q[4]`` (+9.3 ps), ``u_status.min_pivot_q[13]`` into ``g_lane[1]``'s
multiplier (+9.3 ps). Two of the three run from new flops to their scan neighbours.

``cfu_lanes4`` at SS, setup. Before (run 027): bank 0 read data into
``g_lane[0]``'s multiplier ``stage1_partial[3][24]`` (+3.0 ps) and ``[23]`` (+4.7
ps), the reciprocal square root's multiplier stage 1 into stage 2 (+9.0 ps). After:
the same three, +2.9, +4.6 and +8.8 ps.

``cfu_lanes4`` at FF, hold. Before: ``u_status.u_enable_sync`` second into third
stage (+9.6 ps), the accumulator's ``y[2]`` into ``stage2_leading_zeros[2]`` (+9.9
ps), ``u_regs.reg_rdata_q[0]`` into ``reg_ack_q`` (+10.1 ps). After:
``u_status.min_pivot_q[8]`` into ``min_pivot_q[14]`` (+8.0 ps),
``u_regs.reg_rdata_q[10]`` into ``reg_rdata_q[12]`` (+9.3 ps),
``u_regs.latest_tile_q[0]`` into ``error_q`` (+9.4 ps).

Notes
-----

- The ECO left the fast-corner hold of both blocks 0.7 and 1.6 ps lower, all of it
  on paths that start at new flops or at the register block, whose read data the ECO
  rebuilt. Hold repair in the ECO runs only on negative slack.
- The shift-mode setup of ``cfu_lanes4`` fell from +84.3 to +68.3 ps on the same
  path as before, from the clear's tile number (``u_regs.clear_tile_q``) into the
  error records (``u_status.first_tile_q``). Its nets kept their routing and loads,
  and the wires of new cells beside them added 0.1 to 1.6 fF each (traced in run 032's
  record).
- The hand-off views of both ECO layouts passed the views check. ``cfu.lef`` equals
  the released layout's byte for byte, and the model figures that moved are in the
  integration notes, section Functional ECO min_pivot.

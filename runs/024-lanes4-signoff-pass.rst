Four-lane derivative, whole sign-off run
========================================

``make DESIGN=cfu_lanes4 signoff SIGNOFF_ARGS=--record`` at commit d6a7d35 on the
layout of run 023, whose flow files equal those of 86f4bd6: the whole sign-off run and
the own checks, 39 min 31 s of wall time, 368 min of CPU.
It wrote the derivative's figures to ``runs/signoff.csv`` (commit 89f4764).

::

  PASS  slack        42 of 42 items passed, 463 s
  PASS  ir           2 of 2 items passed, 1521 s
  PASS  mutants      2 of 2 items passed, 1594 s
  PASS  rtl          7 of 7 items passed, 1971 s
  figures: ... setup_slack_ns=0.002987 hold_slack_ns=0.009565 timed_endpoints=65150 ...
  SIGNOFF PASS cfu_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check in the same call passed: route check (+2.1 ps, 0 router violations),
macro clock slew (21.5 ps at TT), floorplan, per-stage slack, fanout, Vt share, scan
shift, equivalence of the netlist with its 39 copies merged back (exit 0) and the copy
region. The hand-off views were not part of this call; they were built after it from
the same layout (``make DESIGN=cfu_lanes4 views``, check passed).

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - run 024
   * - setup SS func / shift
     - -7.8 / +77.1 ps
     - +3.0 / +84.3 ps
   * - hold FF / TT / SS
     - +9.3 / +18.5 / +31.7 ps
     - +9.6 / +18.0 / +31.4 ps
   * - clock insertion at SS, skew, port skew (FF)
     - 309 ps, 30.5 ps, 17.4 ps
     - 300 ps, 36.7 ps, 23.6 ps
   * - static IR drop, worst rail
     - 0.94%
     - 1.11% (VSS, 7.7 mV)
   * - power on the workload, TT
     - 108.3 mW
     - 108.4 mW (61.5 mW macros, 9.3 mW clock, 2.1 mW leakage)
   * - per-stage slack, worst and spread
     - -3.8 ps, 82.1 ps
     - +2.9 ps, 61.1 ps
   * - placed cells, cell area
     - 73,383, 11,443 um2
     - 74,215, 11,451 um2
   * - wire length
     - 435,325 um
     - 474,182 um
   * - hold buffers
     - 2,886
     - 2,659 (``cfu``: 3,231)
   * - coverage lines / branches, mutants all / control
     - 99.4 / 99.1%, 93.3 / 95.0%
     - the same

The wire length grew by 9%, mostly from lanes 1 and 2, which the centre region pushed
about 35 um away from their pairs, and from the write data copies, whose inputs now
cross half the strip.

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
   * - bank 0 macro, buffer 0, ``rd_out[41]``
     - ``u_engine.g_lane[0].u_lane.u_multiply.stage1_partial[3][24]``
     - lane 0, multiply stage 1
     - +3.0 ps
   * - bank 0 macro, buffer 0
     - ``u_engine.g_lane[0].u_lane.u_multiply.stage1_partial[3][23]``
     - lane 0, multiply stage 1
     - +4.7 ps
   * - ``u_engine.u_row_tail.u_rsqrt.u_multiply.stage1_partial[1][0]``
     - ``u_engine.u_row_tail.u_rsqrt.u_multiply.stage2_significand[13]``
     - reciprocal square root, multiply stage 2
     - +9.0 ps

Hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 36 36 16 12

   * - Start
     - End
     - Unit and stage
     - Slack
   * - ``u_status.u_enable_sync.second_q``
     - ``u_status.u_enable_sync.third_q``
     - enable synchronizer
     - +9.6 ps
   * - ``u_engine.u_accumulator.u_add.y[2]``
     - ``u_engine.u_accumulator.u_add.stage2_leading_zeros[2]``
     - accumulator loop
     - +9.9 ps
   * - ``u_regs.reg_rdata_q[0]``
     - ``u_regs.reg_ack_q``
     - register port
     - +10.1 ps

The two worst setup paths are bank 0's read data into lane 0 and rest on the macro's
typical-only timing view, so they are estimates. Bank 0's buffer-0 macro is the
westmost and has its pins on its east edge, so lane 0's registers sit beside it; next
we would try a larger clock lead for that macro's gate, or an ECO round with sign-off's
parasitics (``ECO_SPEF_DIR``) if a later change takes the margin. The hold paths are
at the flow's 10 ps margin and need nothing.

Whole sign-off run from a clean checkout
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran as one call in a fresh clone
of commit 4d54cf6 with an empty build folder: synthesis, the flow with the flop
copies, the ECO stage and GDS, the whole sign-off run, the own checks, both
equivalence steps and the views. It took 1 h 04 min 42 s of wall time. The
largest single process held 10.1 GB (``time -v``); the sign-off run as a whole
needs about 36 GB, which that figure does not show.

Result
------

::

  FAIL  electrical   12 of 13 items passed, 673 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: tout_ready
  FAIL  rtl          6 of 7 items passed, 2514 s
          fail random: 9 differences from the RTL in 64 random runs of 20000 cycles:
          u_engine.u_row_tail.u_rsqrt.u_multiply.stage2_guard in cycle 1098, ...
  SIGNOFF FAIL cfu (not signed off): 26 passed; failed: rtl, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed: route check (0 violations, +11.55 ps after the ECO on the
flow's parasitics), macro clock slew (21.2 ps at TT), floorplan, per-stage slack
(worst +13.2 ps, spread 60.6 ps), fanout (0 outputs over 24 loads), Vt (SLVT 0%),
scan shift (16 chains), the equivalence check of the merged netlist (exit 0), the
copy region check, and the views check.

Diagnosis and fix
-----------------

- ``port_buffers``: ``tout_ready`` fed its buffer ``input432`` and, beside it,
  the gate ``_106464_`` (OR2x6). The repair during placement had hung the gate
  on the port net, already in ``3_place.def``. Run 013 did not show it, and the
  floorplan of this run differed from the earlier ones because the floorplan's
  repair now also keeps the logic. The ECO stage now moves any such load behind
  the port's buffer and keeps the port nets out of its repair (commit b502b31).
  On this run's routed layout that moved one load and routed 2 nets again, with
  setup unchanged at +11.4 ps.
- ``rtl``: the differences are all in the reciprocal square root's multiplier,
  whose operand selects read ``u_rsqrt.idle[17]`` and its copy. The check pairs
  each RTL register with one flop and compares next states, so the copy is a
  register of its own whose loads see a value that the pairing does not set.
  The same netlist passed the project's proof: the equivalence check of the
  netlist with the copies merged back (exit 0) and the sequential check of the
  copy region. The sign-off configuration now lists the four copied registers
  under ``[[retimed]]``, the mechanism its help gives for registers that the
  back end moved, so that what they feed rests on the random runs (commit
  91029ce). ``signoff run --only rtl`` on this run's layout with that entry
  passed (7 of 7 items, 1,280 of 54,801 compare points on the random runs).

Both fixes go into run 017.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 016
   * - setup, SS func / shift
     - +7.3 / +66.2 ps
     - +7.7 / +84.5 ps
   * - hold, FF / TT / SS
     - +9.4 / +17.4 / +31.6 ps
     - +9.5 / +19.2 / +31.3 ps
   * - clock insertion at SS, port skew, skew
     - 298, 20.4, 34.7 ps
     - 311, 28.6, 43.6 ps
   * - static IR drop
     - 1.13%
     - 1.51% (10.6 mV)
   * - power on the workload, TT
     - 121.7 mW
     - 121.7 mW (clock 10.6 mW)
   * - placed cells, utilization
     - 87,873 logic cells, 68%
     - 89,163, 68.4%
   * - flop outputs over 24 loads
     - 6 (worst 35)
     - 0
   * - per-stage slack, worst and spread
     - +17.3 ps, 89.7 ps
     - +13.2 ps, 60.6 ps
   * - mutants, all / control
     - 90% / 80%
     - 93.3% / 90%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (rtl, electrical)

Not recorded: ``runs/signoff.csv`` was written in the clone but not kept, since
the run failed.

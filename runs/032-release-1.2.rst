Release 1.2, both ECO layouts from a fresh clone
================================================

A fresh clone of commit cdf16f2, with ``build/`` linked to an empty folder, ran
``make signoff THREADS=8`` and then ``make signoff-lanes4 THREADS=8``, one after the
other, with an empty HOME and only PATH, FLOW_HOME and PDK_ROOT set. Each call
synthesized the frozen RTL, rebuilt the released layout, applied the ECO
``min_pivot`` and ran the ECO's sign-off configuration, the own checks, both
equivalence steps and the views. Run 032 is the first call, run 033 the second.

::

  SIGNOFF PASS cfu_min_pivot: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cfu_lanes4_min_pivot: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed
  PASS  goals        7 of 7 items passed
  PASS  record       16 of 16 items passed

Both calls ended with exit 0. The ``record`` check, not applicable in runs 030 and
031, compares each run's figures with those recorded there and passed, so every figure
below equals runs 030 and 031. ``cfu`` took 72 min (the layout to the ECO's GDS about
9 of them), ``cfu_lanes4`` 68 min.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfu``, run 032
     - ``cfu_lanes4``, run 033
   * - setup SS func / shift
     - +8.7 / +88.0 ps
     - +2.9 / +68.3 ps
   * - hold FF / TT / SS
     - +8.8 / +17.0 / +31.5 ps
     - +8.0 / +16.3 / +21.8 ps
   * - IR drop
     - 1.51% (10.6 mV)
     - 1.11% (7.7 mV)
   * - per-stage slack, worst and spread
     - +12.3 ps, 54.9 ps
     - +2.8 ps, 61.2 ps
   * - route check, final layout
     - +10.2 ps, 0 violations
     - +2.3 ps, 0 violations
   * - ECO: added, removed, resized, moved, nets rerouted
     - 1089, 94, 0, 0, 1903
     - 1062, 92, 0, 0, 1836
   * - power on the workload, TT
     - 122.2 mW
     - 108.9 mW
   * - scan shift
     - 16 chains, 17,829 flops
     - 16 chains, 15,764 flops
   * - fanout, Vt share, floorplan, views check
     - pass, SLVT 0%, pass, pass
     - pass, SLVT 0%, pass, pass

Shift setup of cfu_lanes4
-------------------------

Runs 030 and 031 left one figure untraced: the shift-mode setup of ``cfu_lanes4``
fell from +84.3 to +68.3 ps with the ECO. We read the shift reports of runs 027 and
031 and compared the two DEFs. The path is the same crossing in both, the clear's
tile number ``u_regs.clear_tile_q`` into ``u_status.first_tile_q``, bounded to one
core period in either mode. Each net on it has the same loads and the same routing
in both layouts, but its extracted capacitance rose by 0.1 to 1.6 fF::

  net driver        before    after
  _101910_ (NAND2)   5.82 fF   6.11 fF
  rebuffer2957      14.89     16.47
  _101916_ (INVx5)  12.86     14.23
  rebuffer3010       5.11      5.69

About 320 of the ECO's 1,062 new cells (the tracker's published value, its shadows
and the read multiplexer) lie within 10 um of the path's cells at the west end, and
their wires run beside its nets. The added coupling took 17 ps of arrival across
eleven gates. The path still has 68 ps, and the figure needs no change.

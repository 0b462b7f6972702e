Release sign-off run
====================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran as one call in a fresh clone
of commit 74c072e with an empty build folder. It carries the two fixes of run 016:
the ECO stage moves loads on an input port's net behind the port's buffer, and the
sign-off configuration lists the four flop copies for its RTL compare. It took
1 h 00 min 07 s of wall time. The machine's used memory peaked at 34.5 GB, with
the non-layout part of CI running beside it; the largest single process held
about 10 GB.

::

  PASS  electrical   13 of 13 items passed, 590 s
  PASS  rtl          7 of 7 items passed, 2166 s
  SIGNOFF PASS cfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  [INFO FLW-0063] ECO: 1 loads moved behind their input port's buffer
  route check: pass (0 router violations, routing and ECO)
  worst TT 21.2 ps, worst SS 29.2 ps, limit 60 ps at TT: 0 of 16 pins over
  check_floorplan: pass
  worst 13.1 ps (rsqrt multiply stage 1), best 73.8 ps (rsqrt multiply stage 3), spread 60.6 ps
  outputs over 24 loads: 0, over 24 on the flop's own net: 0
  vt_share: pass, SLVT 0.0% of 25% allowed
  scan_shift: pass, 16 chains
  copies_equivalence: pass
  views check: PASS

The equivalence step (make equivalence) proved the final netlist with its four
flop copies merged back equal to the RTL, with exit status 0.

``runs/signoff.csv`` holds this run's figures. The layout is the one of run 016
with one load moved and two nets routed again, so its figures equal run 016's
within 0.1 ps and 0.1 mW, apart from setup at FF and TT.

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 017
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
     - 0 (worst 24)
   * - per-stage slack, worst and spread
     - +17.3 ps, 89.7 ps
     - +13.1 ps, 60.6 ps
   * - Vt share, LVT / RVT / SLVT
     - 27.4 / 72.6 / 0%
     - 28.1 / 71.9 / 0%
   * - mutants, all / control
     - 90% / 80%
     - 93.3% / 90%
   * - verdict
     - SIGNOFF PASS, fanout open
     - SIGNOFF PASS, every own check passing, ``signoff/pending`` empty

Not run in this call: the trial top (run 018) and the layout picture, which were
made from its views and final DEF afterwards.

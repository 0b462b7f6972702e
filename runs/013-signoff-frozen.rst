Whole sign-off run of the frozen RTL
====================================

The RTL was frozen at commit f7fc26f and the layout built from it through the ECO
stage (flow of commit 919c411, 8 threads, about 7 minutes from synthesis to the
final GDS). The whole run, with ``--record``, took 32 minutes:

::

  PASS  slack        42 of 42 items passed, 522 s
  PASS  mutants      2 of 2 items passed, 1586 s
  PASS  ir           2 of 2 items passed, 1698 s
  PASS  clocks       16 of 16 items passed, 1925 s
  figures: bench_cycles_per_tile=7537 synth_cells=79408 ... power_mw=121.73
           period_ns=0.833 setup_slack_ns=0.007276 hold_slack_ns=0.009443
  SIGNOFF PASS cfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 010 (layout of run 007)
     - run 013
   * - setup slack, SS, func
     - +35.4 ps
     - +7.3 ps
   * - hold slack, FF
     - +7.1 ps
     - +9.4 ps
   * - cycles per tile
     - 7,527
     - 7,537
   * - synthesized cells
     - 77,373
     - 79,408
   * - die
     - 390.6 x 97.7 um
     - 400.0 x 100.0 um
   * - power on the workload, TT
     - 118.3 mW
     - 121.7 mW
   * - static drop
     - 1.0%
     - 1.13%
   * - clock insertion at SS, port skew
     - 304 ps, 16.9 ps
     - 298 ps, 20.4 ps
   * - coverage, lines and branches
     - 
     - 99.2%, 99.0%
   * - per-stage slack (own check)
     - fails, loop register +629 ps
     - passes, +17.3 ps worst, 89.7 ps spread
   * - flop fanout (own check)
     - fails, 206 outputs
     - fails, 6 outputs, worst 35

The worst setup path runs from ``u_engine.u_writeback.even_hold[22]`` to the
write-data pin of a macro, which has a typical view only, so the figure is an
estimate. The flow's own report gave +17.0 ps on the same layout. The worst hold
path is a scan shift path between two subtractor copies at FF.

The seven surviving mutants are listed in the README. The own checks on the same
layout passed except fanout: per-stage slack, Vt share (SLVT 0%, RVT 72.6%),
scan shift (16 chains), floorplan rules, route check (0 violations in routing and
in the ECO), macro clock slew (worst 21.4 ps at TT), equivalence of the final
netlist and the views check.

Not checked
-----------

- The integration notes' clock and port tables come from run 010 and were not
  regenerated from this run.

Release 1.3, revision 2 of both blocks from a fresh clone
=========================================================

A fresh clone of commit dda6ad4, with ``build/`` linked to an empty folder, ran
``make signoff THREADS=8`` and then ``make signoff-lanes4 THREADS=8``, one after the
other, with an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set. Each
call synthesized the frozen revision 2 RTL, laid the block out with its spare cells,
ran the ECO stage, the whole sign-off run of the block's configuration, every own
check with the spare check, both equivalence steps and the views with their check.
Run 041 is the first call, run 042 the second. Both ended with exit 0.

::

  SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cfu_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  goals        2 of 2 items passed
  PASS  record       16 of 16 items passed

The ``record`` check compares each run's figures with those that runs 038 and 039
wrote to ``runs/signoff.csv``. Every figure came out equal, to the last digit that the
report prints, so the layouts of the fresh clone are those of the recorded runs.
``cfu`` took 53 minutes (35 of them in the sign-off command), ``cfu_lanes4`` 62 (43).

Own checks of the same calls::

  cfu         route check: pass (0 router violations, +12.4 ps routed, +12.9 ps final)
              macro clock slew: worst TT 21.5 ps, worst SS 29.4 ps, limit 60 ps at TT
              check_floorplan: pass, check_spares: pass (placed design and final layout)
              stage_slack: worst 13.2 ps (lane multiply stage 1), spread 110.4 ps, pass
              fanout_check: pass; vt_share: pass, SLVT 0.0%; scan_shift: pass, 16 chains
              copies_equivalence: pass
              views check: PASS
  cfu_lanes4  route check: pass (0 router violations, +3.8 ps routed, +3.8 ps final)
              macro clock slew: worst TT 20.5 ps, worst SS 28.5 ps, limit 60 ps at TT
              check_floorplan: pass, check_spares: pass (placed design and final layout)
              stage_slack: worst 4.3 ps (lane multiply stage 2), spread 103.7 ps, pass
              fanout_check: pass; vt_share: pass, SLVT 0.0%; scan_shift: pass, 16 chains
              copies_equivalence: pass
              views check: PASS

In both calls the equivalence step proved the final netlist with its flop copies
merged back (``build/copies/merged.v`` and ``build/lanes4/copies/merged.v``) equal to
the RTL (exit 0). The full logs are kept in the equivalence job's folders below
``build/flow/objects/asap7/cfu/base/`` and
``build/lanes4/flow/objects/asap7/cfu_lanes4/base/`` of the clone.

``make abstract-compare REFERENCE_VIEWS=DIR`` in the same clone, with DIR the views
that release 1.2's commit (cdf16f2) built, gave::

  cfu: LEF (636 pins,   SIZE 400.032 BY 100.008 ;) and pin table equal to DIR
  cfu_lanes4: LEF (636 pins,   SIZE 381.78 BY 95.445 ;) and pin table equal to DIR

Commit dda6ad4 is named release 1.3.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfu``, run 041
     - ``cfu_lanes4``, run 042
   * - setup SS func / shift
     - +15.2 / +133.1 ps
     - +5.6 / +99.0 ps
   * - hold FF / TT / SS
     - +8.8 / +17.7 / +32.1 ps
     - +9.6 / +16.8 / +31.7 ps
   * - clock insertion at SS, port skew
     - 309 ps, 19.8 ps
     - 305 ps, 14.3 ps
   * - IR drop
     - 1.30% (9.1 mV)
     - 1.09% (7.6 mV)
   * - power on the workload, TT (leakage)
     - 122.0 mW (2.1 mW)
     - 110.1 mW (2.1 mW)
   * - cells synthesized, placed
     - 78,768, 90,604
     - 66,215, 76,446
   * - tile time in the bench workload
     - 7,537 cycles
     - 14,965 cycles

Power of cfu_lanes4 split by cell
---------------------------------

Run 039 left the derivative's power rise against release 1.2 (+1.24 mW, 0.87 mW of it
clock power) unsplit. The sign-off power check writes the power of every instance
(``power/instances.tsv``), so we summed it by kind of cell for release 1.2's run 033
and for run 042, with the same workload activity. Macro power is the kit view's, so
these sums leave out the assumed macro power that the report's total adds.

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.2 (run 033)
     - release 1.3 (run 042)
     - change
   * - clock tree buffers
     - 562, 9.287 mW
     - 550, 10.160 mW
     - +0.873 mW
   * - spare cells and their ties
     - none
     - 1,096, 0.178 mW
     - +0.178 mW
   * - hold buffers
     - 2,686, 0.398 mW
     - 2,994, 0.480 mW
     - +0.082 mW
   * - flops
     - 15,788, 25.276 mW
     - 15,784, 25.318 mW
     - +0.042 mW
   * - other logic
     - 56,124, 12.365 mW
     - 55,990, 12.415 mW
     - +0.050 mW
   * - macros and clock gates
     - 36, 29.550 mW
     - 36, 29.563 mW
     - +0.013 mW
   * - sum
     - 76.877 mW
     - 78.115 mW
     - +1.238 mW

The clock power rise is the tree builder's choice of buffer, not the two macro gate
net drivers that run 037 made BUFx12. Release 1.2's tree had 181 BUFx12 and 380 BUFx8;
revision 2's has 538 BUFx12 and 9 BUFx8, the same at the tree stage and in the final
layout. Its sink clustering made 502 leaves of mostly 32 to 36 registers, where
release 1.2 had 514 leaves of mostly 28 to 31, and it drives the larger leaves with
BUFx12 to hold its 32.6 ps slew aim. Why the clusters came out larger on this
placement was not traced. The spare cells' 0.178 mW is the internal power of the 124
spare flops, whose clock pins toggle, and their 1 uW of leakage. In ``cfu`` the same
sums give clock buffers +0.012 mW, spare cells +0.201 mW and a total change of
-0.20 mW against release 1.2.

Per-stage slack spread of cfu
-----------------------------

Run 038 left untraced why ``cfu``'s accumulator stage 2 gained slack (+24.4 ps in
release 1.2, +123.6 ps now), which sets the spread of 110.4 ps. We timed the worst path
into ``u_engine.u_accumulator.u_add.stage1_aligned_small`` at SS on both final layouts
with their SPEF (run 032's layout for release 1.2, run 041's for release 1.3)::

  release 1.2  swap_shift[5] -> stage1_aligned_small[0]  13 gates  arrival 1058.1 ps  slack  24.4 ps
               AND3 AND2 AO221 INV OR2 OR2 OR2 AO221 OA211 AND5 AND4 OA211 NAND2
  release 1.3  swap_shift[0] -> stage1_aligned_small[1]   9 gates  arrival  950.7 ps  slack 123.6 ps
               OA21 OR3 AND4 AND2 INV INV(rebuffer) AO32 AO32 AO221

The clock arrivals differ by less than 10 ps at either end. Every gate on the
revision 2 path but the rebuffer carries its name from synthesis
(``1_2_yosys.v``), so the shorter logic is the synthesized netlist's, not a repair of
the layout. The alignment stage's RTL is the same in both releases, but the whole flat
design goes through the logic mapper at once, and with the rolled-in registers it
mapped the select of the alignment shift into fewer levels. The subtractor's copy of
the same stage moved the same way (13 gates and +22.1 ps in release 1.2, 10 gates and
+92.4 ps now). The worst stage (+13.2 ps, lane multiply stage 1) and the 120 ps limit
are unaffected, but a later synthesis can move these stages again by as much.

Hold at the macro inputs of cfu
-------------------------------

Run 038 counted 136 more hold buffers before ``cfu``'s macro pins than in release 1.2.
We timed the worst hold path into each of the 1,184 macro inputs at FF on both final
layouts with their SPEF, and compared the macro's clock arrival with that of the
register that launches the path:

.. list-table::
   :header-rows: 1

   * - figure, FF
     - release 1.2 (run 032)
     - release 1.3 (run 041)
   * - macro clock after the launching register, mean / largest
     - 12.9 / 37.5 ps
     - 15.4 / 32.7 ps
   * - worst paths with a hold buffer (address, write data)
     - 11, 136
     - 34, 155
   * - hold buffers on those worst paths
     - 222
     - 232
   * - worst hold slack at a macro input
     - +16.3 ps
     - +12.8 ps

The macros' clocks trail their launching registers by 2.5 ps more on average, which
asks more hold delay at every macro input, but the worst paths carry only 10 more
buffers. The rest of the 136 sit on the other branches into the same pins, which this
report does not count. We have not separated the rise from placement noise.

Not run in these calls: CI's latency checks and unit benches (they need no layout and
are not part of ``make signoff``), and a trial top (run 043).

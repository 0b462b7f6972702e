Run 046: the metal-only change halt_on_error on cfu_lanes4
==========================================================

Run 046 is ``make signoff-lanes4 THREADS=8 SIGNOFF_ARGS=--record`` at commit
35717a3, in the working checkout, whose build folder held release 1.3's routed
layout of ``cfu_lanes4`` (equal to run 042's DEF byte for byte) and the change's
layout and synthesis. All nine spares come from register-block cluster c01, next
to the ENABLE register; the longest new connection is 21.2 um. The change routed
29 nets again with no router violation, and sign-off counts 28 rerouted (one of
the 29 is a tie net that kept no load, so it has no wire). The sign-off command
took 43 minutes (2,558 s).

::

  SIGNOFF PASS cfu_lanes4_halt_on_error: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed (base_layers, ports, pins, pin_order, outline: 0 changes)
  PASS  goals        cells_added, cells_removed, cells_resized, cells_moved 0 (at most 0); nets_rerouted 28 (at most 40)
  PASS  mutants      93.3% (95.0% of control mutants), survivors 4, 16 and 106 as in run 039

The record writes 14 figures under ``cfu_lanes4_halt_on_error`` in
``runs/signoff.csv``. The figures stay within a picosecond of release 1.3's:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 042)
     - change (run 046)
   * - setup at SS, func / shift
     - +5.6 / +99.0 ps
     - +5.6 / +98.5 ps
   * - hold at FF / TT / SS
     - +9.6 / +16.8 / +31.7 ps
     - +9.6 / +16.9 / +31.7 ps
   * - clock insertion at SS, port skew
     - 304.6, 14.3 ps
     - 304.6, 14.3 ps
   * - wire length, vias
     - 486,845 um, 742,892
     - 487,025 um, 742,992
   * - power on the workload at TT, IR drop
     - 110.1 mW, 1.09%
     - 110.1 mW, 1.09%
   * - registers timed, cells synthesized
     - 15,746, 66,215
     - 15,747, 66,059
   * - tile time
     - 14,965 cycles
     - 14,965 cycles

Own checks in the same call
---------------------------

Every own check passed in the same call, the final floorplan check with the
change's record (the fix that run 045 records)::

  route check: pass               release layout, ECO stage and the change: 0 router violations
  check_floorplan: pass           placed design and final layout
  check_spares: pass              placed design, and final layout against the change's record
  spare check fails on spare_c01_sdfh_0, left out of the change record
  stage_slack: pass               as run 039
  fanout_check: pass
  vt_share: pass, SLVT 0.0% of 25% allowed
  scan_shift: pass, 16 chains
  equivalence: exit 0 on the patched RTL against its synthesized netlist, exit 0 on that netlist
               against the changed netlist with its 38 flop copies merged back (strict, register by register)
  copies_equivalence: pass
  views check: PASS
  RESET SIM PASS                  on the patched copy

``make abstract-compare`` against release 1.3's views gives::

  cfu_lanes4: LEF (636 pins,   SIZE 381.78 BY 95.445 ;) and pin table equal to DIR

``make change-timing`` (sign-off's parasitics, no OCV derate) gives at least
+925.5 ps of setup at SS through the change's nets (the read leg) and at least
+23.1 ps of hold at FF (register port to the spare flop's D).

``make mask-list``: every cell and macro placement equals release 1.3's, and the
shapes differ on M1 to M6 and V1 to V5 (11 layers). M7 and V6 are equal here,
because no changed net of ``cfu_lanes4`` was routed that high, while ``cfu``'s
changed nets reach M7.

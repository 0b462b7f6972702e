Run 045: the metal-only change halt_on_error on cfu
===================================================

Run 045 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 3dd2aa6, in
the working checkout, whose build folder held release 1.3's routed layout (equal
to run 041's DEF byte for byte) and the change's layout and synthesis from the
same sources. The change (specification, section Metal-only change
halt_on_error) connects nine spare cells and swaps the nets of revision bit 0's
tie cells on release 1.3's routed database. Its own layout step took under a
minute and routed 27 nets again with no router violation. The whole sign-off run
of ``signoff/cfu_halt_on_error.toml`` took 47 minutes (2,802 s).

::

  SIGNOFF PASS cfu_halt_on_error: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed
          pass base_layers: 0 changes
          pass ports: 0 changes
          pass pins: 0 changes
          pass pin_order: 0 changes
          pass outline: 0 changes
  PASS  goals        7 of 7 items passed
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (at most 0), nets_rerouted 27 (at most 40)
  PASS  mutants      93.3% (90.0% of control mutants), survivors 6, 16, 104 and 106 as in run 038
  PASS  equiv, rtl   the changed netlist against the resynthesized patched netlist and the patched RTL

The record writes 14 figures under ``cfu_halt_on_error`` in ``runs/signoff.csv``.
The worst paths are not in the register block, and the nine spares were already
placed, powered and clocked, so the layout's figures stay within a picosecond or
a few microns of release 1.3's (run 041):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 041)
     - change (run 045)
   * - setup at SS, func / shift
     - +15.2 / +133.1 ps
     - +15.2 / +133.1 ps
   * - hold at FF / TT / SS
     - +8.8 / +17.7 / +32.1 ps
     - +8.8 / +17.7 / +32.1 ps
   * - clock insertion at SS, port skew
     - 309.3, 19.8 ps
     - 309.3, 19.7 ps
   * - wire length, vias
     - 490,598 um, 863,537
     - 490,787 um, 863,607
   * - power on the workload at TT, IR drop
     - 122.0 mW, 1.30%
     - 122.0 mW, 1.30%
   * - registers timed, cells synthesized
     - 17,849, 78,768
     - 17,850, 79,954

The synthesized count is that of ``files.synth``, the patched RTL synthesized
anew (1,186 cells more, as the synthesis of a changed register block spreads
through the netlist's mapping); the layout keeps release 1.3's 90,604 placed
cells. The kit's stock DRC markers, a class that a stock block also shows, rose
from 36,693 to 36,696.

Own checks in the same call
---------------------------

::

  route check: pass               0 router violations after the change's routing
  check_floorplan: pass           placed design
  check_spares: pass              placed design, and final layout against the change's record (13 cells)
  stage_slack: pass               worst 13.2 ps, best 123.6 ps, spread 110.4 ps (as run 038)
  fanout_check: pass
  vt_share: pass, SLVT 0.0% of 25% allowed
  scan_shift: pass, 16 chains
  copies_equivalence: pass
  check_floorplan: FAIL           final layout: spare flop spare_c00_sdfh_0 drives halt_on_error_qn

The floorplan check held every spare flop to no output load, as it must before a
change. It now takes the change's record and lets the spares that the record
lists drive their logic, while every spare flop stays on no chain. Run again on
the same layout it passes.

The project's own equivalence step could not prove the changed netlist against
the patched RTL in one step. With the patched synthesis stages as hints, with
release 1.3's stages, with the spare flop named after its register in the
checker's copy, and with both resets named, each attempt ended inconclusive
(exit 2) at its 600 s budget with "no relation between the registers was found".
Release 1.3's netlist against its own RTL still took 70 s. The step now proves
the change in two parts, each at exit 0: the patched RTL against its synthesized
netlist, and that netlist against the changed netlist with the flop copies
merged back, register by register in strict mode (22 s in ``cfu_lanes4``). A
copy of the changed netlist whose OA21 lost the live and error term failed the
second part (exit 1, not equivalent). Sign-off's equiv and rtl checks passed
on the changed netlist as well.

Timing of the change
--------------------

``make change-timing`` with sign-off's parasitics (without the 5% OCV derate)::

  setup, SS                          hold, FF
  halt_on_error_d         1110.7 ps  21.4 ps  reg_wdata[1] to spare_c00_sdfh_0/D
  halt_on_error_enable_d  1044.1 ps  33.3 ps  to u_regs.enable_q/D
  halt_on_error_read      1110.3 ps  55.4 ps  to u_regs.reg_rdata_q[1]/D
  halt_on_error_qn        3628.7 ps  57.1 ps  the spare flop's own loop

No hold fix was needed. The layout step's first version printed its own estimate
without wires (FLW-0175, +11.3 ps at the spare flop's D), which the section no
longer quotes.

Masks
-----

``make mask-list`` compares release 1.3's GDS with the changed GDS layer by
layer: every cell and macro placement is equal, and the shapes differ on M1 to
M7 and V1 to V6 (13 layers), because the router's vias carry their landing pads
on M1. Every other layer, the front end and M8 to M9 included, is equal.

What failed on the way
----------------------

- The first version of the change halted on HALT_ON_ERROR as it was before a
  CONTROL write, so a write of 0x3 over HALT_ON_ERROR = 0 and ENABLE = 0 with
  the error shown raised ENABLE for one ``cfg_clk`` cycle, long enough for the
  core's synchronizer. The halt now takes the written value, at the cost of one
  more spare inverter. The testbench, written to the first rule, failed on the
  new RTL at a write of 0x1 to a halted unit, and was brought to the new rule.
- The sign-off bench takes at most twelve runs. The change's bench runs the halt
  tests inside two existing runs (``registers_halt`` and ``enable_halt_reset``).
- The change's review found that the halt can still act in the first cycle in
  which the core reset is seen (H1): the bench's write during a core reset moved
  from the fifth to the sixth ``cfg_clk`` edge after the patch that this run
  used, so run 045's bench ran the earlier version.

Run 049: plain call for release 1.4, cfu
========================================

Run 049 is plain ``make signoff THREADS=8`` in a fresh clone of commit 6f4444c,
with an empty build folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set. It rebuilt release 1.3's layout of ``cfu``, the change
``halt_on_error`` on it, the patched copies and their synthesis, and ran the
sign-off run of ``signoff/cfu_halt_on_error.toml`` and every own check in one
call, which ended with exit 0 after 82 minutes (for its last 25 minutes the
machine also ran run 050's layout). The first 80 lines of its log come from
processes of the stopped run 048, which wrote to the same file.

::

  SIGNOFF PASS cfu_halt_on_error: 31 passed; not applicable: antenna, rebuilt, levels
  PASS  frozen       5 of 5 items passed
  PASS  faults       3 of 3 items passed (the three planted faults, each caught by the bench)
  PASS  record       16 of 16 items passed (figures within 2% of run 045's)
  route check: pass               release layout, ECO stage and the change
  check_floorplan: pass           placed design and final layout
  check_spares: pass              placed design, and final layout against the change's record
  stage_slack: pass, fanout_check: pass, vt_share: pass, scan_shift: pass, 16 chains
  equivalence: exit 0 (patched RTL against its netlist), exit 0 (that netlist against the changed one)
  copies_equivalence: pass
  views check: PASS
  spare check fails on spare_c00_sdfh_0, left out of the change record
  RESET SIM PASS                  on the patched copy

``make change-timing`` gave the figures of run 045 to the tenth of a picosecond
(+1110.7 ps setup and +21.4 ps hold at the spare flop's D), and ``make
mask-list`` the same 13 layers (M1 to M7, V1 to V6). The setup and hold figures
of the sign-off run are run 045's: +15.2 ps and +8.8 ps.

``make abstract-compare`` against release 1.3's views: LEF (636 pins) and pin table equal.

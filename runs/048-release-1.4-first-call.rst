Run 048: first plain call for release 1.4, cfu
==============================================

Run 048 is plain ``make signoff THREADS=8`` in a fresh clone of commit 6c888a4,
which records runs 045 and 046, with an empty build folder, an empty HOME and
only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE set. It rebuilt release 1.3's
layout of ``cfu`` and the change on it in 16 minutes, and the sign-off run of
``signoff/cfu_halt_on_error.toml`` then failed::

  FAIL  design       fail files: 26 named files do not exist: build/halt_on_error/src/rtl/cfu.sv, ...
  ERROR bench        there is no file build/halt_on_error/src/tb/cfu_tb_model.sv
  SIGNOFF FAIL cfu_halt_on_error (not signed off): 17 passed; failed: design, bench, coverage,
    mutants, gatesim, size, equiv, rtl, macros, power, ir, goals, faults, record

Every check that reads the patched RTL, testbench or model, or the resynthesized
netlist, failed or could not run, because ``make signoff`` made only the final
layout before the sign-off run. The copies and the synthesis are made by
``halt-on-error-src`` and ``halt-on-error-synth``, which CI and the working
checkout of runs 045 and 046 had run before. The checks of the layout itself
passed, among them frozen (5 of 5), slack (42 of 42), electrical, clocks, sdc,
drc, lvs and routing.

``make signoff`` now makes ``halt-on-error-synth`` (the copies, then their
synthesis) before the sign-off run when the final layout is the change's. The
call was stopped after the sign-off run, and the plain calls for release 1.4
ran again from a fresh clone of the fixed commit (runs 049 and 050).

Run 050: plain call for release 1.4, cfu_lanes4
===============================================

Run 050 is plain ``make signoff-lanes4 THREADS=8`` in a fresh clone of commit
6f4444c (a clone of its own, started while run 049's own checks ran), with an
empty build folder, an empty HOME and only PATH, FLOW_HOME, PDK_ROOT and
PYTHON_EXE set. It rebuilt release 1.3's layout of ``cfu_lanes4``, the change on
it and the patched copies, and its sign-off run passed::

  SIGNOFF PASS cfu_lanes4_halt_on_error: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  frozen       5 of 5 items passed
  PASS  record       16 of 16 items passed (figures within 2% of run 046's)

The call's own checks, equivalence and views were still running when the
session's work was landed, so they were cut and did not finish in this run.
Release 1.4 is therefore not named: it needs one whole plain call of ``make
signoff-lanes4`` from a fresh clone of 6f4444c with every own check, besides
run 049.

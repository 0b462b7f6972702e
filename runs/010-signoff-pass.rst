Whole sign-off run with the crossings listed
============================================

After run 009 we listed the crossings and the unread write-data bits (commit 6f0437b) and
ran every check again on the same routed layout, with ``--record``, which wrote
``runs/signoff.csv``::

  PASS  structure    7 of 7 items passed, 92 s
  PASS  crossings    8 of 8 items passed, 311 s
  ...
  SIGNOFF PASS cfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of run 009 (setup +35.4 ps, hold +7.1 ps, 7,527 cycles per tile,
1.0% IR drop). The block is still not signed off: the project's own per-stage slack and
fanout checks fail on this layout, as in ``runs/checks-placed.rst`` (CI on the same flow:
scale stage 3 and the accumulator loop register above the 120 ps spread, 206 flop
outputs over 24 loads), and they stand in ``signoff/pending``.

Release 1.1, both blocks from a fresh clone
===========================================

A fresh clone of commit e0d6fdd, with ``build/`` linked to an empty folder, ran
``make signoff THREADS=8`` and then ``make signoff-lanes4 THREADS=8``, one after
the other, with an empty HOME and only PATH, FLOW_HOME and PDK_ROOT set. Run 026 is
the first call, run 027 the second.

::

  SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cfu_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both calls ended with exit 0: the route check, macro clock slew, floorplan,
per-stage slack, fanout, Vt share, scan shift, both equivalence steps (the
equivalence check's exit 0, copy region proved) and the views check all passed. ``cfu`` took 53 min,
``cfu_lanes4`` 47 min.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cfu``, run 026
     - ``cfu_lanes4``, run 027
   * - setup SS func, hold FF
     - +7.7 ps, +9.5 ps (equal to run 020)
     - +3.0 ps, +9.6 ps (equal to run 024)
   * - per-stage slack, worst and spread
     - +13.1 ps, 60.6 ps
     - +2.9 ps, 61.1 ps
   * - route check after the ECO stage
     - +11.4 ps, 0 violations
     - +2.1 ps, 0 violations
   * - power on the workload, TT
     - 121.7 mW
     - 108.4 mW
   * - tile time
     - 7,537 cycles
     - 14,965 cycles

The worst paths are those of runs 020 (``cfu``) and 024 (``cfu_lanes4``), whose
records list the three worst setup and hold paths and what would be tried next.
What changed since release 1.0 is listed in ``doc/releases.rst``.

A first try of the same pair of calls from a clone outside the project's usual
work folder gave SIGNOFF PASS for ``cfu`` with the lock check not applicable, since
the locked limits were not found from there. It was stopped before the derivative
and repeated as above. No CI trial of e0d6fdd was run in a fresh clone before
landing; the CI run of the landing is its check.

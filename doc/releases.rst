Releases
========

A release is named by its commit. Each block of a release gave SIGNOFF PASS with every
own check in one call of ``make signoff`` (``make signoff-lanes4`` for the derivative)
from a fresh clone of that commit. A release is rebuilt the same way from its own
commit, in a clone or a worktree (``git worktree add DIR cdf16f2`` for release 1.2),
because main no longer holds the targets of earlier layouts.

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 50

   * - Release
     - Commit
     - Blocks
     - Run records
   * - 1.0
     - 86038c5
     - ``cfu``
     - 017 (recorded figures), 020 (plain run from a fresh clone)
   * - 1.1
     - e0d6fdd
     - ``cfu`` as in 1.0, ``cfu_lanes4``
     - ``cfu``: 017 (recorded figures), 026 (plain run); ``cfu_lanes4``: 024 (recorded
       figures), 027 (plain run); trial top of both blocks: 025
   * - 1.2
     - cdf16f2
     - ``cfu`` and ``cfu_lanes4``, each with the ECO ``min_pivot``
     - ``cfu``: 030 (recorded figures), 032 (plain run); ``cfu_lanes4``: 031
       (recorded figures), 033 (plain run); ECO development: 029

Changes from 1.0 to 1.1:

- ``cfu_lanes4`` added: its top written from ``rtl/cfu.sv``, four-cycle loops in the
  half-sum adder and accumulator inside the ``LANES == 4`` branches, its outline, a
  placement region for the centre's units and a copy of the even write data in each
  half of the strip, its hand-off views and a trial top with ``cfu``.
- ``cfu``: its synthesized netlist is byte for byte release 1.0's, and its placed
  design from the current scripts equals release 1.0's. Its views keep their names.
  Scripts shared with the derivative changed (the flop copy stage, the view and trial
  top rules), without effect on ``cfu``'s layout.

Changes from 1.1 to 1.2:

- Both blocks carry the functional ECO ``min_pivot`` (registers MIN_PIVOT and
  MIN_PIVOT_INFO, ID revision 1), made by a script on each released routed layout.
  At that commit the RTL, model, testbench and test changes are patches that make
  applies to copies, and ``rtl/`` and the release scripts are those of release 1.1,
  which is rebuilt from its own commit.
- Each ECO layout is signed off by its own configuration, with the same limits, a
  ``[frozen]`` table on the released layout and its own goals. The LEFs and pin tables
  equal release 1.1's byte for byte, and the timing model figures that moved are in the
  integration notes, section Functional ECO min_pivot.

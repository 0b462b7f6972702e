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
   * - 1.3
     - dda6ad4
     - ``cfu`` and ``cfu_lanes4``, revision 2
     - ``cfu``: 038 (recorded figures), 041 (plain run); ``cfu_lanes4``: 039
       (recorded figures), 042 (plain run); trial top of both blocks: 043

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

Changes from 1.2 to 1.3:

- Revision 2 of both blocks, laid out again from the RTL on release 1.2's outline,
  pins and locked limits. The ECO ``min_pivot`` is now part of the RTL, model,
  testbench and tests, and the RTL of both blocks is frozen at 87cdc51. ID bits 7:4
  read 2, from eight named tie cells that a metal-only change can reconnect.
- Both layouts hold clusters of spare cells (34 in ``cfu``, 30 in ``cfu_lanes4``),
  written to a record that the spare check holds the placed and final layouts to.
- ``cfu_lanes4``'s clock tree drives every net that takes a macro gate from a BUFx12.
- The LEFs and pin tables equal release 1.2's, so the top takes the blocks without a
  change. The timing model figures that moved are in the integration notes, section
  Base-layer revision 2.
- The ECO patches, configurations and scripts of release 1.2 are no longer in main.
  Release 1.2 is rebuilt from its own commit.

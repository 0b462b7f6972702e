Releases
========

A release is named by its commit. Each block of a release gave SIGNOFF PASS with every
own check in one call of ``make signoff`` (``make signoff-lanes4`` for the derivative)
from a fresh clone of that commit.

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

Changes from 1.0 to 1.1:

- ``cfu_lanes4`` added: its top written from ``rtl/cfu.sv``, four-cycle loops in the
  half-sum adder and accumulator inside the ``LANES == 4`` branches, its outline, a
  placement region for the centre's units and a copy of the even write data in each
  half of the strip, its hand-off views and a trial top with ``cfu``.
- ``cfu``: its synthesized netlist is byte for byte release 1.0's, and its placed
  design from the current scripts equals release 1.0's. Its views keep their names.
  Scripts shared with the derivative changed (the flop copy stage, the view and trial
  top rules), without effect on ``cfu``'s layout.

Release 1.2 is to hold both blocks with the functional ECO ``min_pivot`` on their
released layouts. Its whole sign-off runs with ``--record`` (runs 030 and 031) are
done. It is named once both calls pass again as plain runs from a fresh clone of the
commit that holds those records.

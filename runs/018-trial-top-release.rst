Trial top on the release views
==============================

``make trial-top TOP_VIEWS=build/views`` ran in the clone of run 017 on its views,
with the east block's side pins fed over the gap (the default since run 015). The
abstract went in unchanged::

  [INFO FLW-0053] 76 M7 supply straps, 0 without a via, fewest V7 arrays on one strap: 8
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  [INFO FLW-0070] wiring faults 0, rule violations 0
  [INFO FLW-0075] OpenROAD's rule check: 0 violations

Worst slack per block over all its interfaces, with the top's extracted wires (ps):

.. list-table::
   :header-rows: 1

   * - timing
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - models, west block
     - +37.7 (tin)
     - +58.1 (register)
     - +212.4 (tout)
     - +20.7 (register)
   * - models, east block
     - +41.5 (tin)
     - +76.9 (scan)
     - +215.4 (tout)
     - +26.1 (scan)
   * - flat, west block
     - +19.0 (tin)
     - +53.4 (register)
     - +209.1 (tout)
     - +17.9 (register)
   * - flat, east block
     - +17.5 (tin)
     - +73.6 (tin)
     - +207.7 (tout)
     - +27.2 (scan)

Every interface of both blocks meets its budget at SS and FF. The top's wires took
at most 46.6 ps of setup (east block, status pins, over the gap). The pictures
``doc/img/cfu_pair.png`` and ``cfu_pair_detail.png`` are of this run. Not run: a
GDS merge, DRC or LVS of the top, and mirrored blocks.

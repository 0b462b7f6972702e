Trial top from release 1.3's views
==================================

Run 043 built the trial top ``cfu_mixed`` (one ``cfu`` as ``u_west``, one
``cfu_lanes4`` as ``u_east``) from the hand-off views that runs 041 and 042 wrote in
the release 1.3 clone, with the scripts of commit ec8a7f9::

  make trial-top TOP_DESIGN=cfu_mixed TOP_VIEWS=DIR/views TOP_EAST_VIEWS=DIR/lanes4/views

It took 44 s on 4 threads. Both views folders had passed the views check in their
own calls, and their LEFs and pin tables equal release 1.2's, so the layout was
expected to match run 025's, which used release 1.0's ``cfu`` views and the
derivative's first views::

  [INFO FLW-0033] u_west (cfu) at 10.368, 14.976 um
  [INFO FLW-0033] u_east (cfu_lanes4) at 421.056, 16.704 um
  [INFO FLW-0032] die 813.204 x 129.960 um, strip from y 14.976 um, gap 10.656 um
  [INFO FLW-0044] placed 1268 top pins, 118 side pins of u_east fed from the gap
  [INFO FLW-0053] 74 M7 supply straps, 0 without a via, fewest V7 arrays on one strap: 8
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  [INFO FLW-0070] wiring faults 0, rule violations 0
  [INFO FLW-0075] OpenROAD's rule check: 0 violations

These lines are run 025's, and the picture that ``make top-picture`` drew is byte for
byte ``doc/img/cfu_mixed.png``. No pin or obstruction of either abstract needed a
change.

Timing
------

Slack in ps with the top's extracted wires (``setup_wire``, ``hold_wire``), before them
(``_bare``) and what the wires took. Flat timing reads both blocks' netlists and
SPEF and counts the budgets from the register at each block's mean clock arrival::

  SS, flat
  block  interface setup_bare setup_wire    taken  hold_bare  hold_wire    taken
  west   tin             37.9       33.0      4.9       96.3      100.7     -4.4
  west   tout            33.7       26.1      7.6       55.5       61.2     -5.7
  west   status          63.5       60.9      2.6      163.6      166.5     -2.9
  west   register       650.4      646.3      4.1       47.3       50.2     -2.9
  west   scan            75.8       72.2      3.6       64.5       68.7     -4.2
  west   reset          793.9      789.6      4.3          -          -        -
  east   tin             35.9       28.5      7.4       97.8      102.5     -4.7
  east   tout            18.5        9.4      9.1       93.0       97.6     -4.6
  east   status          61.2       25.1     36.1      130.6      163.5    -32.9
  east   register       748.3      709.5     38.8       49.8       77.1    -27.3
  east   scan            65.1       52.5     12.6       60.0       67.8     -7.8
  east   reset          796.6      741.7     54.9          -          -        -

  FF, flat
  block  interface setup_bare setup_wire    taken  hold_bare  hold_wire    taken
  west   tin            251.8      248.8      3.0       29.3       31.7     -2.4
  west   tout           212.9      209.4      3.5       27.5       30.6     -3.1
  west   status         225.6      224.0      1.6       67.8       69.5     -1.7
  west   register      1182.2     1179.8      2.4       14.6       16.2     -1.6
  west   scan           240.3      238.3      2.0       22.1       23.9     -1.8
  west   reset          813.4      811.2      2.2          -          -        -
  east   tin            232.1      227.0      5.1       33.2       35.5     -2.3
  east   tout           196.0      190.5      5.5       33.9       36.7     -2.8
  east   status         224.8      200.2     24.6       54.2       75.8    -21.6
  east   register      1234.7     1211.5     23.2       15.4       30.9    -15.5
  east   scan           230.6      222.8      7.8       21.0       24.7     -3.7
  east   reset          814.8      788.3     26.5          -          -        -

With the models, the worst slacks were +43.4 ps setup (``u_east`` tile out, SS) and
+20.0 ps hold (``u_west`` register port, FF). No session reported a lumped port net
(STA-3192). Every interface of both blocks meets its budget at SS and FF, flat and
with the models.

Against run 025
---------------

Worst flat slack of each block over its interfaces, with the wires (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - run 025 (release 1.0 ``cfu``, first ``cfu_lanes4`` views)
     - run 043 (release 1.3)
   * - ``u_west`` setup, SS
     - +19.0 (tin)
     - +26.1 (tout)
   * - ``u_east`` setup, SS
     - +13.6 (tout)
     - +9.4 (tout)
   * - ``u_west`` hold, FF
     - +17.9 (register)
     - +16.2 (register)
   * - ``u_east`` hold, FF
     - +24.1 (tin)
     - +24.7 (scan)

The derivative's tile-out port lost 4.2 ps of setup at the top, while the block's own
worst setup rose from +3.0 ps (run 024) to +5.6 ps (run 039). Which part of the
top-level path moved (the block's output delay, its clock arrival or the gap wires) was
not traced. ``cfu``'s register-port hold lost 1.7 ps and its tile-in setup gained
14 ps. Not run: the shift mode at the top, and a merged GDS of the top.

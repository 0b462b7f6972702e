ECO stage on the routed layout
==============================

``make eco`` runs ``flow/eco.tcl`` on the routed design of a variant (``base``) and writes
variant ``base_eco``, whose own final report and GDS merge give ``6_final.def`` and
``6_final.gds``. The script reads sign-off's parasitics (``SS.spef`` and ``FF.spef``) where
a sign-off run has left them, and the flow's ``6_final.spef`` for each corner otherwise. It
takes the filler cells out, repairs setup where an end fails and hold where one fails (aiming
at the flow's 10 ps margin), legalizes, destroys the wires of every net whose pins changed,
moved or were resized, routes them again from incremental global routes, and puts the
filler cells back.

Parasitics
----------

The first version extracted the design just read, which gave figures far from both the
flow's SPEF and sign-off. On those it found 66 hold misses at the fast corner and put in
108 hold buffers (226 nets routed again, no router violation) that nothing needed. With
``--only slack`` sign-off ran on the routed ``base`` layout as the arbiter.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup slow (ps)
     - hold slow (ps)
     - hold fast (ps)
     - hold TNS fast (ps)
   * - extraction in the ECO session
     - +61.4
     - +8.7
     - -9.2
     - -356.9
   * - flow's ``6_final.spef``, read for each corner
     - +30.6
     - +24.8
     - +7.5
     - 0
   * - sign-off's ``SS.spef`` and ``FF.spef``
     - +35.3
     - +25.0
     - +7.1
     - 0
   * - sign-off's own timing, both modes
     - +35.4
     - 
     - +7.1
     - 0

::

  PASS  slack        42 of 42 items passed, 397 s
  figures: period_ns=0.833 setup_slack_ns=0.035379 hold_slack_ns=0.007077

The ECO now reads sign-off's files or the flow's SPEF, which agree with sign-off to 5 ps
of setup and 0.4 ps of hold.

Runs
----

With sign-off's parasitics (``ECO_SPEF_DIR=build/pd/so_base/parasitics``) and with the
default, the stage found nothing to repair and ran through::

  [INFO FLW-0061] ECO before, fast corner: setup WNS 226.5 ps, TNS 0.0 ps, hold WNS 7.5 ps, TNS 0.0 ps
  [INFO FLW-0060] ECO: 0 nets to route again
  [INFO DRT-0199]   Number of violations = 0.

The routed design came out unchanged (the DEF has the same size to the byte). The path
through repair, wire removal and routing again was exercised by the first version's 108
hold buffers, which routed clean.

Not checked
-----------

- A whole sign-off run on either variant. Only the slack group ran.
- An ECO with a setup repair, since no end has failed setup yet.

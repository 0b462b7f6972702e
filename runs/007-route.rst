First routed layout
===================

The whole flow ran from a fresh synthesis of commit 6fb4457 to the merged GDS in variant
``base`` (``make synth cts route finish``, eight threads, 165 s from floorplan to GDS).
The clock tree is the stock builder's with the root rule of run 005 and the macro gates
one level up, as in run 006.

Global route
------------

Global routing used M2 to M7 at the flow's 25% adjustment. M1 carries only pin shapes on
ASAP7, and M8 and M9 stay free for the top. The first routes overflowed, and one round of
rip-up and reroute cleared it::

  [INFO GRT-9038] Overflow of the first routes: 6897 tracks on 4226 gcell edges, 3156 edges short of tracks.
  [INFO GRT-9011] Tightest area (183.5, 90.1) (185.8, 92.3) um: 86% of what detailed routing can fill; 0.0% of the die is above 100%.

The router's routability check on the clock tree database named the same place, at 91%,
and no gcell edge over 115%. It lies at the north edge above macro ``g_buffer[1].g_bank[3]``,
next to the middle pins (``tin_valid``, ``tin_ready``), where the north pins of channels
3 and 4 come down over the macro tops on M5 to M7 into the channels. The layout picture
shows the 14 um channels full of cells but no crowding of wires there. Nothing overflowed,
so the floorplan and the layer adjustment stay as they are. Usage by layer: M2 14%, M3 23%,
M4 27%, M5 10%, M6 26%, M7 11%.

OpenROAD's own global router, run on the clock tree DEF, also ended without overflow, with
M2 at 41% and M3 at 36%.

Detailed route, antennas and fill
---------------------------------

Detailed routing took 14 s and five iterations (5,758, 1,019, 252, 66 and 28 markers,
then 0) and ended with no violation. The root levels of the clock tree kept their double
spacing (``DRT-9922 0 um of the wire of nets with a non-default rule are written as
TAPER``). ASAP7's technology LEF has no antenna rules, so the antenna check finds nothing
(``ANT-0002 Found 0 net violations``) and no diode was placed. Fill is the platform's
filler cells in every row (91,337 of them). The platform has no metal density rules for
fill. ``finish`` wrote ``6_final.def``, which sign-off reads, ``6_final.spef`` and the GDS
merged by KLayout.

Results
-------

Setup and hold at each corner, with the parasitics of each stage: estimates at the clock
tree and at global route, the flow's extraction read for each corner once routed. Skew is
the spread of the registers' clock latency, macros left out.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow (ps)
     - setup fast (ps)
     - hold slow (ps)
     - hold fast (ps)
     - skew slow / fast (ps)
     - cells
   * - clock tree
     - +22.8
     - +212.4
     - +20.2
     - +7.6
     - 34 / 28
     - 86,269
   * - global route
     - +24.4
     - +213.7
     - +28.3
     - +9.9
     - 31 / 27
     - 87,065
   * - routed
     - +30.6
     - +226.5
     - +24.8
     - +7.5
     - 29 / 22
     - 87,065

TNS is 0 at both corners at every stage. Once routed the registers' clock latency is
284 to 313 ps at the slow corner (mean 297) and 168 to 190 ps at the fast one, and the
macro clock pins come 17 to 33 ps ahead at the slow corner and 3 to 17 ps at the fast one.
The cells count leaves out 4,975 taps, the filler cells and the macros. Cell area is
12,936 um2, and with taps and macros the core of 35,672 um2 is 68.2% full (62% at the
floorplan). Router violations: 0.

Open
----

- The routed figures read the flow's SPEF for each corner. Sign-off's slack group on this
  layout gave +35.4 ps of setup and +7.1 ps of hold (run 008). An extraction in a session
  that had just read the database gave +61.4 ps and -9.2 ps, far from both.
- Sign-off's electrical (13 of 13) and routing (6 of 6) groups passed on this layout. Its
  routing note says that nets with a non-default rule were held to the LEF's spacing, not
  to the rule's. The clocks group passed too (16 of 16, 27 minutes): latency 304 ps
  at SS, clock skew 31 ps, port skew 17 ps, clock-pin slew 24.9 ps. drc, lvs and the rest
  have not run.
- ``openroad -gui`` with ``save_image`` failed to write any picture on this machine
  (GUI-0078, also for a floorplan DEF that had drawn before), so the layout picture came
  from the GDS through KLayout, and the congestion was read from the routers' reports.

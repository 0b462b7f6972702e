FP units, stand-alone synthesis
===============================

We synthesized the adder, the multiplier and the reciprocal square root alone at
the slow corner before the rest of the RTL, to check that each three-stage unit
closes at 833 ps and that its stages are balanced. Each run is
``tools/synth_unit.tcl UNIT OUTPUT`` with the ASAP7 LVT libraries at SS (flops
and buffers LVT too), the platform's dont-use list, four threads, registers kept
as written and stored with their true polarity.

Setup
-----

* Clock ``clk`` at 833 ps with 25 ps setup uncertainty.
* Port budgets go on a virtual clock of the same period, because they count from
  the edge at the registers.
* Adder and multiplier: inputs arrive at 300 ps (SRAM clock-to-output 218 ps,
  wire and read mux in the lanes, long wires into the tree). The output delay is
  533 ps, which leaves the next unit the same 300 ps.
* Reciprocal square root: ``x`` and ``start`` arrive at 80 ps, since they come
  straight from the subtractor's output registers beside the unit. The seed table
  takes the rest of the budget in front of the first multiply stage. ``r`` is
  given 100 ps of output delay into the pivot registers.
* Synthesis aims at 93% of the period, which leaves about 60 ps for placement
  and wires.

The constraints are ``tests/unit/fp/fp_unit.sdc`` and
``tests/unit/fp/rsqrt_unit.sdc``. The script reports the worst setup slack of
the registers of each stage, timed with ideal clocks and wires estimated from
fanout, in ``stages.txt`` beside the netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - stage 1 (ps)
     - stage 2 (ps)
     - stage 3 (ps)
     - other (ps)
   * - cfu_fp_add
     - 1,183
     - 143
     - 149.1
     - +71.5
     - +58.5
     - +59.9
     - outputs +191.3
   * - cfu_fp_mul
     - 3,009
     - 302
     - 383.6
     - +43.1
     - +45.8
     - +81.0
     - outputs +197.2
   * - cfu_rsqrt, multiplier
     - 4,528
     - 521
     - 579.8
     - +54.5
     - +46.6
     - +70.6
     - control +111.4
   * - cfu_rsqrt, adder
     -
     -
     -
     - +80.5
     - +53.1
     - +60.5
     - outputs +495.1

Every stage is at +43 ps or more, and the spread is 13 ps in the adder, 38 ps in
the multiplier and 65 ps in the reciprocal square root (its control registers
included), against the 120 ps allowed. The output paths are a register and a
port, so they are not a stage. The worst paths end at these registers:

.. code-block:: text

   cfu_fp_add   stage1_aligned_small[3]     from a[5]            +71.5
                stage2_leading_zeros[4]     from stage1_aligned_small[0]
                y[23]                       from stage2_leading_zeros[4]
   cfu_fp_mul   stage1_partial[7][18]       from b[21]           +43.1
                stage2_exponent[9]          from stage1_partial[5][13]
                y[24]                       from stage2_significand[0]
   cfu_rsqrt    u_multiply.stage1_partial[1][24]  from select_x  +54.5

Because synthesis trades spare time for area, every stage comes out near the aim.
A build for speed shows the depth of each stage instead. Its slacks were +150,
+208 and +178 ps for the adder and +116, +134 and +189 ps for the multiplier, so
stage 1 of the adder and stages 1 and 2 of the multiplier are the deepest, and
the multiplier's rounding stage is the lightest.

Stage boundaries
----------------

* Adder. Stage 1 flushes and classifies the operands, orders them by magnitude,
  swaps them and aligns the smaller significand with guard, round and sticky
  bits. Stage 2 adds or subtracts the 28-bit significands and counts leading
  zeros. Stage 3 normalizes, rounds to nearest even, applies the exponent range
  and selects the special results.
* Multiplier. Stage 1 forms eight 24 x 3-bit partial products and the exponent
  sum. Stage 2 adds the partial products, selects the normalization and forms the
  guard and sticky bits. Stage 3 rounds, applies the exponent range and selects
  the special results.
* Reciprocal square root. The seed table and the operand multiplexers sit in
  front of the multiplier's stage 1, and the halving of ``b`` sits in front of the
  adder's stage 1.

Iterations
----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - adder (ps)
     - multiplier (ps)
     - reciprocal square root, worst stage (ps)
   * - 1
     - first RTL, aim 95%
     - +58.0 / +48.2 / +47.5
     - +15.1 / +29.3 / +72.9
     - +3.8 (multiplier stage 1)
   * - 2
     - 24 x 3 partial products, aim 95%
     - as run 1
     - +42.5 / +35.5 / +66.3
     - not run
   * - 3
     - registered operand selects, aim 94%
     - +58.2 / +47.0 / +65.7
     - +55.7 / +43.3 / +50.6
     - +29.0 (multiplier stage 2)
   * - 4
     - aim 93%
     - +71.5 / +58.5 / +59.9
     - +43.1 / +45.8 / +81.0
     - +46.6 (multiplier stage 2)

In run 1 the multiplier formed six 24 x 4-bit partial products in stage 1. With
the 300 ps input arrival the carry-propagate adder of each partial product left
only 15 ps. Stage 2 ended at the exponent register, because the exponent was
incremented after the product's top bit was known. We went to eight 24 x 3-bit
partial products, which moved one compression level into stage 2 and saved 26 um2
although it added 48 flops, and we now compute the incremented exponent in
parallel and select it by the top bit.

In the reciprocal square root the multiplier's operand selects were decoded from
the phase counter in the same cycle and drove 64 multiplexers, which left
+3.8 ps at stage 1. They are now registers set one cycle ahead. The same modules
then closed with less margin inside the reciprocal square root than alone, because
synthesis shared the slack differently, so we lowered the aim from 95% to 93%.
That cost 2.5% of area in the multiplier and nothing in the adder.

Not checked
-----------

* Placement, wires and the clock tree are estimates of synthesis. The per-stage
  slack script on the placed design is the real check.
* The 300 ps arrival at the lane and tree adders and the 80 ps arrival of ``x``
  at the reciprocal square root are assumptions. The engine must feed ``x`` and
  ``start`` from registers next to the unit.
* The units keep their input-side pipeline enable. Where the lanes tie ``en``
  high and gate the clock instead, the enable multiplexers go and stage 1 gains
  time.

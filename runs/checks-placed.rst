Project checks on the placed design
===================================

We ran the project's own checks for per-stage slack, flop fanout, SLVT share and
scan shift on the first placed ``cfu``. That layout has 80,896 logic cells, 4,937
taps and the 16 macros, at 67.2% utilization after detailed placement, with the
16 scan chains stitched. The DEF is ``3_place.def`` of the ``base`` flow variant, with
its ``scan_chains.tsv``. Its netlist was synthesized from the working tree shortly
before commit f9caaba. HEAD was bff7960 when the checks ran, and six RTL files had
changed since that synthesis, so the figures belong to this layout and not to the
current RTL. The checks read a copy of the DEF in ``build/checks/``.

Commands
--------

.. code-block:: text

   STAGE_DEF=3_place.def openroad -exit -no_init -threads 4 scripts/stage_slack.tcl
   openroad -exit -no_init -python scripts/fanout_check.py --def 3_place.def
   python3 scripts/vt_share.py --def 3_place.def
   THREADS=4 scripts/scan_shift/run.sh 3_place.def scan_chains.tsv

On the routed database, the per-stage slack check also gets ``STAGE_SPEF``. Clocks
are then propagated, and the SDC is read with the clock tree marked as built.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
     - result
   * - per-stage slack, worst stage
     - -43.4 ps (subtract stage 3)
     - 0 ps or more
     - fail
   * - per-stage slack, spread
     - 684.5 ps (126.5 ps without the accumulator loop register)
     - 120 ps
     - fail
   * - flop fanout, worst output
     - 803 loads (core reset synchronizer)
     - 24
     - fail, 219 outputs over
   * - SLVT share
     - 0.0% (80,896 LVT cells)
     - 25%
     - pass
   * - scan shift
     - 16 of 16 chains, 64 of 64 bits each
     - every chain
     - pass

Per-stage slack
---------------

Timing is at SS with the LVT libraries and the macro's view, the functional SDC
(``scan_en`` held low), ideal clocks and wires estimated from placement. Each stage
is the rank of registers that ends it, and its figure is the worst setup slack of
those registers' D pins.

.. list-table::
   :header-rows: 1

   * - unit
     - stage 1 (ps)
     - stage 2 (ps)
     - stage 3 (ps)
     - endpoints
   * - lane multiply (8 lanes)
     - +3.5
     - +4.1
     - +44.0
     - 2,416
   * - tree level 1
     - +24.9
     - +17.2
     - +40.7
     - 572
   * - tree level 2
     - +30.5
     - +33.4
     - +47.5
     - 286
   * - tree level 3
     - +14.1
     - +31.2
     - +61.0
     - 143
   * - accumulator
     - +43.0
     - +17.6
     - +58.9
     - 143
   * - subtract
     - +46.2
     - +62.4
     - -43.4
     - 143
   * - rsqrt multiply
     - +22.1
     - +15.6
     - +57.1
     - 302
   * - rsqrt add
     - +83.1
     - +14.5
     - +81.5
     - 143
   * - scale
     - -3.8
     - +19.4
     - +46.4
     - 302

The accumulator's loop register (32 endpoints) is at +641.0 ps.

Two stages miss. Subtract stage 3 starts at ``u_subtract.stage2_leading_zeros[4]``.
The five bits of that leading-zero count select the normalize shift and drive 23 to
73 loads each through the buffers that repair added. The path ends at
``u_subtract.y[20]`` through a slew buffer that drives 21.9 fF. The significand bits
of the subtractor's ``y`` feed both the scaling multiplier and the reciprocal square
root, 38 to 69 loads each, so placement pulls these registers away from their own
logic.
Scale stage 1 starts at ``u_subtract.y[2]`` and spends 167 ps in its two repair
buffers:

.. code-block:: text

   u_subtract.stage2_leading_zeros[4]/QN   73.1
   rebuffer6771/Y                         112.6
   ...
   load_slew8638/Y                        763.7   slack -43.4
   u_subtract.y[2]/QN                     137.3
   rebuffer4068/Y                         244.2
   rebuffer1181/Y                         304.2   ...  slack -3.8

Both follow from the fanout of the subtractor's registers, so a copy of ``y`` for
each consumer and of ``stage2_leading_zeros`` for each half of the normalize shifter
is the first fix. The spread fails three ways. The rsqrt adder's stages 1 and 3 are
125 to 127 ps above the subtractor, which will close once the subtractor does. The
accumulator's loop register only delays the sum by one cycle on its way back to the
adder, so it is a pure wire stage of the kind that the design review's finding R9
ruled out. No logic that it could take would bring it within 120 ps of the worst
stage. It stays a miss until the stage list or the rule says how it is treated.

Flop fanout
-----------

A load is a gate input, macro pin or port, counted through buffers and inverters,
because every flop has only QN and synthesis follows most of them with an inverter.
The 15,556 scan inputs are left out. 219 of the 15,596 flop outputs have more than
24 loads, and 17 of them have more than 24 on their own net.

.. code-block:: text

    loads direct  span x um  span y um  output
      803      1      356.9       89.9  u_core_reset.stage_q[2]/QN
      165      3       42.2       22.4  u_engine.u_pivot_delay.stage[19]/QN
      161      1        9.7       28.6  u_cfg_reset.stage_q[2]/QN
      157      1       18.3       37.3  u_store.rdata_mux_q[0]/QN
      146     23        7.5       21.1  u_store.g_buffer[1].g_bank[6].engine_mode_q/QN

By register group, the outputs over the limit are ``u_tile_out.select_data_q`` (32),
``u_writeback.even_hold`` (32), the subtractor's ``y`` (23), ``engine_mode_q`` of
every bank (16), ``u_sequencer.pair_write_cycle`` (14), the adders'
``stage2_leading_zeros`` and ``stage1_subtract`` (44 together), ``rdata_mux_q`` (8),
the lanes' ``lane_tap``, ``hop_pivot_phase`` and ``even_row`` (24) and both reset
synchronizers. Five of them have negative slack at placement, all in the subtractor,
and 36 have less than 50 ps.

SLVT share
----------

Synthesis and placement used LVT alone, so the share is 0.0% of 80,896 logic cells.
Taps, fillers, decaps and macros are not counted.

Scan shift
----------

The netlist was written from the DEF and simulated in Verilator with the kit's
combinational models (renamed at run time to the LVT names) and the project's
models of the scan flops, plain flops, reset synchronizer flops and clock gates.
Every flop started from a random value. With ``scan_en`` high and both clocks at
10 ns, 64 bits (``0011`` eight times, then a one at a place of its own in each chain)
went through each chain for its length plus 64 cycles. The chain order traced in the
netlist matched ``scan_chains.tsv``, and every scan flop was in a chain.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - inversions
     - bits wrong
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - 1,026
     - even
     - 0 of 64
   * - 2, 4, 6, 8, 10, 12, 14
     - 1,027
     - odd
     - 0 of 64
   * - 15 (``cfg_clk``)
     - 175
     - odd
     - 0 of 64

The kit's scan flop model uses UDP tables, and in Verilator a flop on the ungated
clock took its neighbour's new value when that neighbour sat behind a clock gate.
That is why the project has its own sequential models.

Failing inputs
--------------

Each check was run once on a deliberately bad input and failed with its message:

* Per-stage slack: a copy of the DEF with the scaling multiplier's registers renamed
  (``u_scale`` to ``u_scaler``) gave "no register endpoint matches" for all three
  scale stages, an SDC without clocks gave unconstrained endpoints in every stage,
  and a missing DEF stopped the check.
* Fanout: the placed design itself fails. A DEF with a broken component line stopped
  the check with the reader's error.
* SLVT share: a copy of the DEF with every third logic cell renamed to its SLVT
  master gave 33.3% and failed. A component line without its name and master failed
  as unreadable.
* Scan shift: a copy of the DEF in which the scan enable of position 500 of chain 3
  was moved to ``tin_valid`` (held low) failed chain 3 with 28 of 64 bits wrong, and
  a chain record with two flops swapped failed at position 0 of chain 0.

Not checked
-----------

* The per-stage slack check has not read a SPEF yet, because no routed database
  exists. The propagated-clock path ran on the placed DEF, which has no tree, only
  to see that it works.
* The scan shift simulation has no delays, so it shows connection and polarity, not
  shift timing, which is the timing sign-off's part in the shift mode. Capture is
  not simulated.

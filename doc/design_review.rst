======================
Design review findings
======================

The plan of Cartagena-CFU was reviewed before design work by reviewers who
had no part in it and who worked concrete cases through it. R1 to R12 are the
findings of that review. S1 to S5 are the cases of a second review of the plan,
which read it against the requirements. C1 to C4 are the findings of the review
of a later change to the architecture: the four-stage accumulator and
subtractor (row latency 25) and the reset trees. D1 to D8 are the cases of the
review of the flop copies made after global placement, each run on the layout
built with that stage, on its globally placed design, or on a copy of either
with a planted fault. L1 to L4 are the findings of the review of the four-lane
derivative's plan (specification, section Four-lane derivative), which worked
its area, pins, budgets, loops, latencies, scan, gates and drop by hand. M1 to M6
are the findings of the review of the functional ECO min_pivot (specification,
section Functional ECO min_pivot), which worked failing, tied, infinite and
lowest-binade pivots, reads around the update, resets and both lane counts
through the section and the interface specification. B1 to B8 are the
findings of the review of base-layer revision 2's spare cells and revision
field (specification, section Base-layer revision 2), by a reviewer who had no
part in that section and worked concrete cases through it. H1 to H5 are the
findings of the review of the metal-only change halt_on_error (specification,
section Metal-only change halt_on_error), by a reviewer who had no part in that
section and worked its cases, the spare flop's reset gates, the tapped nets,
the flop's hold loop, the routes, power-up from a random state, the spare check
and the clusters of ``cfu_lanes4`` through the section, the RTL patch, the
change's records and the routed netlists.
Every finding below has been taken into the
specification or the interface specification, or is listed as open, and each
names the test or run that covers it.

The statuses below come from the model and unit benches, the latency checker,
the project's own checks on the final layout, and the whole sign-off run 013 on
the frozen RTL, in which the testbench runs passed on the RTL and, from random
start states, on the synthesized and the routed netlists. A status that names a
later run comes from that run.

Revision 2 was laid out for both blocks in run 036, and ``cfu_lanes4`` again
from its clock tree in run 037. Whole sign-off runs from an empty build folder
then gave SIGNOFF PASS on ``cfu`` (run 038) and ``cfu_lanes4`` (run 039), the
testbench on the revision's RTL and netlists included. The project's own checks,
the spare check among them, passed in the same calls. Runs 041 and 042 repeated
both calls in a fresh clone of release 1.3 and gave the same figures. No
metal-only change has been made yet, so the trial changes that B4 and B5 name
have not run, and B7 stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 7 26 26 20 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - With a single pivot-row register, the next column's diagonal pass could
       start only after L(j+1,j) was written, so the first row of column j+1
       waited for the rest of column j. Column 1 came to about 65 cycles of
       turnaround, column 16 to about 97 and the worst to about 157, against
       55.
     - Double-buffered pivot row loaded by the diagonal pass, first pair of a
       column is the one holding row j+1, and the TURN rule with its LEFT
       table. The turnaround is then 23 cycles plus the lag of the first pair
       behind the diagonal pass, 47 to 53.
     - Schedule model turnaround check on every column. Latency checker on the
       RTL over full tiles.
     - Model and latency checker on the engine passed at both lane counts
       (worst 53). The full testbench passed on RTL and netlists.
   * - R2
     - high
     - The odd row entered the lanes a cycle late, the whole-word write waited
       for it, writes fell on the read parity and queued writes pushed rows
       back in the first eight columns. With wire stages and a four-stage
       accumulator the row latency reached 27 to 29, against 26.
     - Macro read folded into the first multiply stage, no pure wire stage,
       reads on even and writes on odd cycles so no write queue exists. Row
       latency 23 with a three-stage accumulator, and 25 since the
       accumulator and subtractor have four stages each (see R9).
     - Schedule model row-latency check. Latency checker on every row of a
       tile, columns 0 to 7 included.
     - Model and latency checker passed (25 on every row).
   * - R3
     - high
     - For even j, row j+1 was in neither the diagonal pass nor the row pass.
       Column 0 never wrote L(1,0), and column 1's diagonal pass, which waits
       for it, never started. The unit hung on the first tile.
     - The row pass covers every pair from the diagonal pair down, both rows,
       and writes L(j,j). For odd j the row above the diagonal in that pair is
       written as +0.0.
     - Schedule model write-once check. Write-once check in the latency
       checker, and bit-exact results in the engine unit bench and in the
       directed and random runs.
     - Model, latency checker and engine unit bench (all 19 case files)
       passed. The directed and random runs passed.
   * - R4
     - high
     - A core reset in mid-traffic closed the lane gates, so the synchronous
       reset never reached the valid bits behind them, and stale valids leaked
       into the first tile after reset. In a four-state simulation the lane
       registers stayed unknown.
     - Every gate enable is ORed with its domain's reset, and the minimum
       reset length counts the gate's latch and one gated edge.
     - reset_core run (reset during load, factorization and unload, then a
       bit-exact tile), four-state reset simulation, gate-level runs from
       random start states.
     - reset_core run, four-state reset simulation and gate-level runs from random start states passed.
   * - R5
     - medium
     - Lanes with k >= j counted as idle and kept the previous tile's last
       products behind their gate, so t(0) of the next tile was wrong. A pivot
       register behind the gate lost captures after the lane drained.
     - The mask is applied at the tree input from ungated flops, every issued
       slot counts as lane work, and the pivot-row buffers sit outside the
       lane gates.
     - stream run (back-to-back tiles with different data), on RTL and on the
       netlist.
     - stream run passed on RTL and on the synthesized and routed netlists.
   * - R6
     - high
     - With one sticky record, a second failing tile was never recorded, a
       clear after reading tile 3's error wiped tile 7's, and a STATUS read
       just after the clear still showed the old error.
     - FIRST and LATEST records with a count, a clear that names its tile,
       and an acknowledge that waits for a snapshot taken after the clear.
     - errors and error_clear runs, with failures at columns 40 and 3 in
       consecutive tiles and clears at many clock phases.
     - errors and error_clear runs passed.
   * - R7
     - high
     - Halving x before the Newton step flushed pivots in [2^-126, 2^-125) to
       zero, so a pivot of 1.5 x 2^-126 gave r 2.3 times too large with no
       error. A +inf pivot gave r = +inf and moved the error to the next
       column.
     - Newton step as y(1.5 - 0.5((xy)y)), where the halving is an exponent
       decrement of a value near 1. +inf and the lowest binade are specified
       special cases.
     - Directed pivots 0x00800000, 0x00C00000, 0x00FFFFFF and 0x7F800000
       against a double-precision 1/sqrt in the model, and bit-exact in the
       directed run and the reciprocal square root unit bench.
     - Model passed (at most 0.56 ulp on these pivots). FP unit bench and
       engine unit bench passed. The directed run passed.
   * - R8
     - medium
     - A four-lane tree that added half chunks straight into the accumulator
       rounded differently from eight lanes (one ulp in L(20,16) in a worked
       case). Five to seven lanes would need 20 to 28 macros.
     - LANES is 4 or 8. At four lanes the two half sums are added before the
       accumulator, and a bank is two macros.
     - Testbench at LANES = 4 with the same cases, and the four-lane schedule
       in the model.
     - Model, latency checker and engine unit bench at four lanes passed.
       The testbench at LANES = 4 (``make bench-lanes4``) passed its directed,
       register, error and workload runs bit-exact. No document names the case
       of the one-ulp difference, so the spd_a and cancellation tiles stand in
       for it.
   * - R9
     - high
     - A register-only macro read stage, a one-cycle seed stage and pure wire
       stages would keep about 500 ps of slack beside FP add stages at 0 to
       50 ps, against the allowed spread of 120 ps.
     - Every stage carries logic. The read shares the first multiply stage,
       the seed the first Newton multiply, and the tree wires the first stage
       of their adder. Extra slack is recovered as power.
     - FP units synthesized alone at SS with slack per stage, then the
       per-stage slack script on the first placed design.
     - FP units alone passed (every stage +43 ps or more, spread at most
       65 ps). The three-stage accumulator in its four-row loop left a
       register-only loop stage at +629 ps on the routed layout, so the
       accumulator and subtractor became four-stage adders, and the ECO stage
       recovers power by moving slack-rich cells to RVT. On the routed ECO
       layout every stage is between +24.7 and +74.8 ps (spread 50.1 ps).
   * - R10
     - high
     - A gated macro clock net has a single sink and gets no tree, so ICGx1
       drove the 25 fF macro clock pin directly, about 209 ps of slew at TT
       against 60 ps, and 325 ps at SS.
     - The wrapper instantiates ICGx8DC_ASAP7_75t_L for macro clocks, 27 ps at
       TT and 41 ps at SS from the library tables.
     - Clock-pin slew at every macro after the clock tree at TT and SS, and
       the sign-off clock and electrical checks.
     - Routed layout: 19.8 to 21.0 ps at TT and 27.8 to 28.9 ps at SS on all
       16 pins. Sign-off clocks and electrical passed.
   * - R11
     - medium
     - Sixteen macros and eight 10 um channels need 348 um, but the 62%
       outline of a smaller design (four lanes, or a lower cell area) is
       about 341 um wide.
     - The outline follows from the synthesized area and is checked against
       the macro row. If narrower, buffer 1 moves to the south edge and the
       utilization stays at 62%.
     - Floorplan rule script on the synthesized area.
     - Passed at eight lanes (the row takes 379.5 um of a 386.3 um core). The four-lane arrangement is not in the flow yet.
   * - R12
     - medium
     - The kit's fakeram_256x64 model ORs a write into the old word, so a
       simulation with it read back wrong data after the first reload.
     - Our benches use the project's macro model, which stores the written
       word.
     - Macro model unit bench (a write over a nonzero word), and the reload
       path in the back-to-back tile runs.
     - Macro model unit bench and the back-to-back runs passed.
   * - S1
     - high
     - Tile 5 fails at column 3 and tile 6 at column 9 before the host clears.
       With only the first failure stored, a clear naming tile 5 either
       leaves ``error`` high with no way to learn or clear tile 6, or clears
       tile 6 unseen.
     - A LATEST record beside FIRST. A clear naming FIRST moves LATEST into
       FIRST and keeps the flag, and only a clear naming LATEST clears it.
     - error_clear run (two failures before one clear, then each cleared in
       turn).
     - error_clear run passed.
   * - S2
     - high
     - After ``cfg_rst_n`` alone the shadows restart at 0, and a STATUS read in
       the next cycle returned error = 0 while the core still held the error.
       After ``rst_n`` alone the old shadow still showed error = 1 once the
       core left reset.
     - After either reset a core-status read waits for the first snapshot
       taken after it. While the core is in reset such reads answer at once
       with the reset values.
     - reset_cfg, reset_core and reset_both runs, with reads in the first
       cycle after each reset and sweeps across a snapshot and a clear
       transfer.
     - reset_cfg, reset_core and reset_both runs passed.
   * - S3
     - high
     - Counting the turnaround from the start of the row pass left out the
       row's own chunk reads. Column 40 has six chunks per row, so row 41's
       write came about 65 cycles after the diagonal pass, against 55.
     - The turnaround is counted from the diagonal pass's last read, and the
       diagonal pass and the first pair have the same read count, so the
       chunk count cancels. The TURN rule's LEFT table, one value per chunk
       count, keeps the first pair within 30 cycles of the diagonal pass.
       Column 40 comes to 53.
     - Schedule model turnaround check, and the latency checker on the RTL.
     - Model and latency checker passed.
   * - S4
     - high
     - ENABLE had a reset value but no function. Cleared after beat 200 of a
       tile, it could stop the remaining beats or freeze the factorization,
       and a host polling for busy to fall waited forever.
     - ENABLE = 0 holds back only the first beat of a new tile. A started
       tile loads, factors and unloads.
     - enable run (cleared after beat 200, and while results leave under
       back-pressure).
     - enable run passed.
   * - S5
     - medium
     - (1 + 2^-12) 2^-63 times (1 - 2^-12) 2^-63 is (1 - 2^-24) 2^-126. Rounding
       into the FP32 format and then flushing gives 2^-126, while normalizing
       to 24 bits first gives zero. Both readings followed the plan, and the
       RTL and model could differ by a whole value.
     - Results are rounded to 24 bits with an unbounded exponent and then
       flushed below 2^-126, so the product is +0. The model and the FP units
       follow this rule.
     - The directed_product case file, the flushed-product tile in the
       directed run, and the multiplier unit bench, whose vectors start with
       this product.
     - Model, multiplier unit bench, engine unit bench and the directed run
       passed.
   * - C1
     - high
     - Splitting the first adder stage in two would leave the accumulator's
       two front stages with about 1,030 ps of slack between them, beside
       back stages at 43 to 108 ps, a spread of 400 ps or more that an RVT
       swap of about 465 ps of logic could not take back.
     - None needed on the routed design. The synthesized front stages are
       slower than estimated, and the power recovery moved their cells to RVT.
     - Per-stage slack script on the routed ECO layout.
     - Accumulator stages at +43.8 to +60.4 ps, subtractor +44.1 to +74.8 ps,
       worst stage +24.7 ps. Passed.
   * - C2
     - medium
     - At LANES = 4 the accumulator loop is eight cycles, the four-stage adder
       and four register-only stages at about 700 ps of slack, against 43 ps
       elsewhere.
     - At four lanes the half-sum adder has four stages and feeds its own
       result back, with its left operand forced to -0.0 on a row's first
       half, and the accumulator loop is four cycles, with its term forced to
       -0.0 in that half's cycle. The subtractor has three stages at four
       lanes, so the row latency stays 25. The eight-lane netlist is
       unchanged (specification, section Four-lane derivative).
     - Per-stage slack script on the four-lane routed layout, bit-exact runs
       at four lanes, ``make rtl-unchanged``.
     - Fixed in the RTL (commit 13519f4). Run 022: spread 82.1 ps, within 120,
       best stage +78.3 ps, worst -3.8 ps on a macro read path. After the
       placement of run 023, run 024 gives a worst stage of +2.9 ps (lane
       multiply stage 1) and a spread of 61.1 ps.
   * - C3
     - low
     - The row tail's one reset register reset the 23-stage done prediction
       line, the reciprocal square root and the row tail's own registers, at
       least 30 loads against 24.
     - The reciprocal square root and the done prediction get reset registers
       of their own.
     - Fanout script on the routed layout, engine unit bench with a reset in
       mid-tile.
     - See the fanout row of the README for the current figure.
   * - C4
     - low
     - The interface gave the rise of ``error`` as about 45 cycles after the
       failing column's last diagonal read, and the specification and the
       write-back still counted the first write at 46 cycles with a row
       latency of 23. The RTL gives 47 and 52.
     - The interface states 47 cycles, the specification and the write-back
       52.
     - The errors run checks that ``error`` rises before any result of the
       failing tile leaves. The exact cycle is not asserted.
     - Documents corrected. The exact cycle is not checked by a test.
   * - D1
     - none
     - A copy left off its chain, or stitched into chain 15 (``cfg_clk``)
       although it is clocked by ``clk``.
     - None needed. The copies are made before the stitching, which assigns
       every SDFH flop to a domain from the clock port behind its CLK net. The
       four copies sit on chains 0, 0, 4 and 5, all on ``clk``.
     - Floorplan check on copies of the placed DEF with the copy of
       ``u_subtract.y[52]`` bypassed (fails, one scan flop in no chain) or moved
       into chain 15 (fails, chain 15 clocked by ``cfg_clk`` and ``clk``). The
       scan shift simulation fails on the bypassed final DEF. Both checks pass
       on the layout as built.
     - No fault. The scan shift simulation clocks both domains alike and
       passes with the copy on chain 15, so only the floorplan check on the
       placed DEF sees a chain that mixes domains.
   * - D2
     - none
     - A copy whose data input, clock or scan enable differs from its
       original's. Resets are in the data logic, so D carries them.
     - None needed. A copy takes its original's input nets when it is made.
       In the final DEF the D pin of every copy goes back to the same driver
       as its original's, and CLK and SE go to ``clk`` and ``scan_en`` through
       the buffer trees, with no clock gate on either.
     - Pin comparison of the four copies and their originals in the final DEF
       of the routed and the ECO layout. A copy of the final DEF with the
       ``u_subtract.y[52]`` copy's SE on the ``tin_valid`` net fails the scan
       shift simulation (chain 0, 21 of 64 bits wrong).
     - No fault. A changed D is seen only by the equivalence check (D4).
   * - D3
     - low
     - A copy merged back, or loads piled back onto a flop, by a later repair.
       This does not happen on the ECO layout, but the fanout entry in
       ``signoff/pending`` hides it if it does. With the loads of the
       ``u_add.stage2_shift[7][4]`` copy moved back to its original (28
       loads), the fanout script exits 1 while ``make fanout`` passes as a
       listed miss.
     - Remove the fanout entry from ``signoff/pending`` and the open item from
       the README, because the final layout now passes.
     - Fanout script on the final ECO layout (no output over 24, each driver
       with the loads of ``flop_copies.rpt``: 10 and 18, 11 and 14, 12 and 13,
       11 and 14), and on the planted copy of it.
     - Fixed: ``signoff/pending`` is empty, so a fanout failure fails CI.
   * - D4
     - high
     - An equivalence run that passes without comparing the copies. The job
       compares the 293 outputs and the 1,200 macro pins, with registers paired
       by name or behaviour. On the layout with copies it gives no answer in
       mode replace and in mode settled (exit 2), and lists the four copies as
       registers without a partner. It cannot pass as it stands, but the
       requirement that equivalence holds is not met either.
     - The equivalence check gave no answer in two further modes as well, so
       the proof is split. The copies are merged back into their originals
       (after a check that each copy takes CLK and SE from its original's
       source), the equivalence check proves the merged netlist equal to the
       RTL, and an open sequential check (Yosys and ABC) proves the final
       netlist equal to the merged one over the region that the copies touch,
       after a check that the two match outside it.
     - ``make equivalence`` and ``make copies-equivalence`` in CI. The open
       check fails on the final netlist with ``.D(net5177)`` of the
       ``u_subtract.y[52]`` copy changed to ``.D(net5176)`` (the D net of
       ``y[51]``) and with that pin left open, and the merge step fails on a
       copy clocked by ``cfg_clk``. All three pass unplanted.
     - Fixed.
   * - D5
     - low
     - A flop with 20 loads in the channel at x 27 to 41 um and 10 in each of
       the channels at 74 to 88 um and 122 to 136 um, north of y 58 um. The
       split by halving puts the two eastern channels in one group, whose
       centroid (103.2, 91.9) lies on the macro of buffer 1, bank 1. Detailed
       placement moves the copy 18.4 um west to (84.9, 91.8), 38 to 51 um in x
       from the loads in the far channel.
     - The loads are split by region first (the area south of the macro row
       and each channel between macros), then by halving within each region,
       so every copy is placed at a centroid inside its own region.
     - Stage run on the globally placed design with those loads rewired to
       one flop, then detailed placement. After the fix the copies stand in
       their own channels, at (83.2, 94.0) and (130.0, 91.5), and detailed
       placement moves them by under 0.5 um. On the layout as built every
       copy and its loads lie south of y 33 um.
     - Fixed (commit 7a1867b).
   * - D6
     - high
     - A copy whose D pin is left unconnected. The copy is connected to its
       original's D net before the old buffers and inverters of the round are
       removed. When that net is the output of such a buffer or inverter, it
       is destroyed with it, and only the original is rewired. This happens
       when a copied flop's D comes through an inverter or buffer from its own
       output, or from a flop copied later in the same round (names sort
       later).
     - The inputs of every copy are joined after all the loads of the round
       are rewired, to the nets that its original's pins are on at that point.
     - Stage runs on the globally placed design, once with a flop fed back
       through an inverter to its own D with 30 more loads (two copies, both
       with D unconnected), once with flop A's D behind a buffer of flop B,
       both over 24 loads (the copy of A has D unconnected). After the fix
       every copy's D is on its original's D net in both cases. The layout as
       built has no such flop.
     - Fixed (commit 7a1867b).
   * - D7
     - medium
     - A flop copied in round 1 that is over 24 loads again in round 2 stops
       the flow. Copies and their nets are named by group number
       (``<flop>_copy1``, ``<driver>_inverter``, ``<driver>_inverted``), so
       the second round creates a name that exists and gets no instance. A
       flop with 48 loads is split 24 and 24, and one of them is the D pin of
       another copied flop, whose copy adds a 25th load.
     - Every new copy, inverter and net takes the first free number after its
       base name, so a copy of a copy is ``<flop>_copy1_copy1``.
     - Stage run on the globally placed design with that case planted. It
       ended in round 2 with ``invalid command name "NULL"``. After the fix it
       copies the flop again in round 2 and ends in round 3 with no flop over
       24 loads.
     - Fixed (commit 7a1867b).
   * - D8
     - none
     - Copies, groups or chains that change between two runs of the same
       placement at a fixed thread count.
     - None needed. Flops are taken in name order, and the loads are sorted by
       place with a stable sort.
     - Global placement with the stage run twice at 4 threads from the same
       placed I/O database. Both runs give ``flop_copies.rpt`` and
       ``scan_chains.tsv`` byte for byte equal to each other and to the build
       at 8 threads (HPWL 392,136.71 um in all three).
     - No fault.
   * - L1
     - medium
     - At four lanes a row's last chunk is read in two half-chunks, at t-4
       and t. Counted from t the row latency is 25. Counted from the first
       half it is 29, over the limit of 26, and no stage is left to give back.
       The plan did not say which read it counts from.
     - The specification counts from the read that completes the last chunk
       (the second half), as the eight-lane design counts from the read that
       completes it. The latency check measures from that read.
     - Latency check at four lanes on every row of a tile.
     - Closed. The latency check on ``cfu_lanes4`` gives row latency 25,
       turnaround 51 and 14,960 cycles, equal to the schedule model.
   * - L2
     - low
     - 16 x 16.72 + 8 x 13.96 = 379.200 um against a core of 379.188 um, so
       channels of 13.96 um overrun the core by 12 nm.
     - The macro script derives the channel from the core width on the site
       grid, 13.93 um. The specification gives that figure.
     - Floorplan check on the derivative's placed design.
     - Closed. At RTL freeze the core is 377.460 um wide and the channels
       13.74 um. The floorplan check passes on run 021.
   * - L3
     - low
     - The plan expected less drop than ``cfu``'s 1.51%, but its own figures
       give 3.7 uA/um2 against about 3.5 for ``cfu``, so about 1.6% (11 mV).
     - Expectation corrected to about 1.6%. The grid stays at ``cfu``'s
       pitches, which leave about half the 3% limit.
     - Sign-off ir on the derivative's routed layout.
     - Closed. Run 022 gives 0.94% (6.6 mV), below both estimates and below
       ``cfu``'s 1.51%. We have not traced why the drop fell further than
       the current.
   * - L4
     - low
     - The half-sum loop is only right when h1 arrives exactly four cycles
       after h0. With a gap, h0 = 1.0, a stale 2.0 and h1 = 4.0 would give
       7.0 instead of 5.0. The plan stated no rule that excludes the gap.
     - The specification cites the stream rule (an item's reads take its
       stream's consecutive slots, with no gap), explains why an empty slot
       between items reaches no result, and asks for an assertion that every
       first-half read is followed by its second half four cycles later.
     - The assertion in every testbench run at four lanes, and the bit-exact
       runs.
     - Closed. The assertion holds in every bench run at four lanes (run 022
       and the latency check), and fails on a copy with one column's second
       halves mis-tagged.
   * - M1
     - high
     - The section named no test for the new registers, although each of the
       no-pass reading, the revision and the crossings needs one. A failure in
       column 0 or the ID change would go unseen.
     - The testbench reads MIN_PIVOT and MIN_PIVOT_INFO after every tile of
       every run and compares them with its model, with directed cases for a
       failing column 0, ties, +inf and the lowest binade, the ID revision,
       reads around the update, resets and an error clear.
     - Testbench runs on the patched RTL at both lane counts, and sign-off
       crossings on the ECO layouts.
     - Closed. In runs 030 and 031 the bench passes 16 of 16 items on the
       patched RTL and netlists at both lane counts, and crossings pass with no
       new entry. The new checks were seen to fail on broken copies of the RTL and
       bench, except three of the bench's own time-out guards.
   * - M2
     - medium
     - The load rule "or when nothing has passed yet" either reloads the
       tracker in columns 1 to 63 after a failing column 0 (INFO then reads
       column 63) or can never fire, since a failure makes every later pivot
       NaN. And with A(0,0) = -1.0 the section published 0x3F800000, which
       looks like a passing +1.0.
     - The clause is dropped, a later pivot loads only when it passes and is
       strictly smaller, and the publish writes 0x7FC00000 and column 0 when
       the pass bit is 0.
     - Column-0 failures of every class in the testbench, and the mutants on
       the patched RTL.
     - Fixed in the RTL patch and the section. The one mutant drawn in the
       tracker (``start_column == 0`` stuck at 1) is killed at both lane
       counts.
   * - M3
     - medium
     - 31 published value flops on one enable copy and one reset copy would
       give each 31 loads, over the limit of 24.
     - Three groups of 16, 15 and 22 flops, each with its own enable and
       reset copy, as the RTL patch has them. The section now says so.
     - Flop fanout check on both ECO layouts.
     - Fixed in the section. The fanout check passes on both ECO layouts (runs
       030 and 031).
   * - M4
     - low
     - The section said the tracker holds its minimum thousands of cycles after
       the publish edge. The next factorization can start a few cycles after
       it, and its first pivot is taken about 24 cycles later.
     - The section states that margin.
     - Stream run, back-to-back tiles with different minima.
     - Fixed in the section.
   * - M5
     - low
     - The INFO, MIN_PIVOT, INFO sequence pairs a value from before a core
       reset with tile 0 after it, since tile numbers restart.
     - Both documents say that the sequence does not span a core reset and
       that software pairs MIN_PIVOT with the second read.
     - Core reset run, reads during and after the reset.
     - Fixed in the documents.
   * - M6
     - low
     - The interface's core reset list left out the new registers.
     - Added.
     - Core reset run.
     - Fixed in the interface specification.
   * - B1
     - high
     - The spare flops had ``dont_touch`` from their insertion, with CLK on the
       root clock net before the tree. In a small test design OpenROAD's tree
       builder stops (ODB-0370) because it cannot disconnect the CLK of a
       ``dont_touch`` instance, which concerns all 136 spare flops of ``cfu``
       and 120 of ``cfu_lanes4``. Our layout tool instead moved every spare
       flop to a leaf of its own domain in the first layout with spares
       (``spare_c01_sdfh_0`` on ``clknet_leaf_10_cfg_clk``).
     - The spare flops get ``dont_touch`` in the clock tree hook, after the
       tree. FIXED placement and the exclusions by name hold them before it,
       so the flow does not rest on the tool's behaviour.
     - Spare check on the placed design (CI) and on the final layout (``make
       signoff``), which requires every spare flop's CLK on a clock net of
       its own domain, a leaf net after the tree.
     - Fixed in the specification and in the flow of run 036, whose clock
       tree hook marked the 140 spare flops of ``cfu`` after the tree. The
       spare check passed on the placed and final layouts of both blocks in
       runs 036 to 039, 041 and 042.
   * - B2
     - high
     - ``global_connect`` skips ``dont_touch`` cells (ODB-0383). Spares or
       revision tie cells marked before the grid's ``global_connect`` would
       keep VDD and VSS open, and the grid check and LVS would fail.
     - VDD and VSS are connected on every spare and revision tie cell before
       ``dont_touch`` is set. The DEF writes the supplies as wildcard
       connections, and the cells abut the rails.
     - Sign-off grid and LVS checks on the final layout, and the spare check,
       which requires every spare's supply pins on VDD and VSS, with its bad
       inputs (``make spare-check-faults``).
     - Fixed in the specification and in the flow of run 036. Its final
       databases have VDD and VSS connected on all 8 revision tie cells of
       each block and on all 1,240 (``cfu``) and 1,096 (``cfu_lanes4``)
       spare and tie cells. Sign-off's grid and LVS checks passed in runs 038
       and 039, and again in runs 041 and 042. The spare check passed in runs
       036 to 039, 041 and 042, and failed on a spare with an open VDD (run
       036). With the old order a floorplan of ``cfu`` printed no ODB-0383,
       and the layout tool connected the marked cells anyway (run 036), so
       the failing case has not been seen in our flow.
   * - B3
     - medium
     - The floorplan check counts every SDFH as a scan flop, so the 136 spare
       flops, which are on no chain, fail it. It also derives the outline from
       the new netlist, 398.844 x 99.711 um against the fixed 400.032 x
       100.008 um (``cfu_lanes4`` 381.672 x 95.418 um against 381.780 x
       95.445 um).
     - The check leaves the spare flops out of the chain check and requires
       them on no chain. It holds die and core to the figures of section RTL
       freeze and prints the new netlist's utilization.
     - Floorplan check in CI on the placed design of both blocks, and on a
       die of the new netlist's own outline.
     - Fixed in the specification and in the check of run 036. The floorplan
       check passed on the placed and final layouts of both blocks in runs
       036 to 039, 041 and 042, and failed (exit 1) on a copy of ``cfu``'s
       placed DEF with the die of the new netlist's own outline (run 036).
   * - B4
     - medium
     - The mix called AO32x1 a read multiplexer leg. 175 of the ECO's 186
       AO32x1 in ``cfu`` are hold multiplexers of enabled registers, because
       SDFHx1 has no enable and only QN, and its 356 INVx1 turn QN into Q.
       The released read data cone (32 ``reg_rdata_q`` flops) has 231 gates,
       among them 24 AO332x1, 19 OA332x1, 12 OR3x1, 12 NAND2 and only 6
       AO32x1. Only the two logic-region clusters at x = 18.65 um lie near
       the read multiplexer (median 21.8 and 24.9 um), and bank 0's channel
       cluster is 46 um from the nearest ``cfg_clk`` register. The west end
       offered 4 ``cfg_clk`` flops and 8 AO-type gates, a new field of at most
       4 bits with enable and read leg. The list of kinds left out missed
       AO332x1, OA332x1, AND3x1, AND4x1, AO221x1 and OA211x2.
     - The use column is corrected, and every cluster gets an AO332x1 as a
       read data leg. The two register-block clusters hold six flops (four
       on ``cfg_clk``), four AO32x1 and five INVx1. Other ``cfg_clk`` spare
       flops are only in ``cfu``'s west strip cluster, none in channels. A new
       field at the west end can have up to 7 bits.
     - Spare check, which counts each kind per cluster against the mix. A
       trial metal-only change (a 4-bit enabled register with its read leg).
     - Fixed in the specification and in the mix of run 036, in which every
       cluster has an AO332x1 and 10 spare flops of ``cfu`` (8 of
       ``cfu_lanes4``) are on ``cfg_clk``, none of them in a channel. The
       spare check passed in runs 036 to 039, 041 and 042. The trial change
       was not run and is open. The change halt_on_error, a new CONTROL bit
       and revision 3 made from the spare cells, exercises this row, and the
       change halt_on_error's run will give its result.
   * - B5
     - medium
     - The unused revision tie cell of each bit has no net, so only density
       places it. In a test a netless TIELOx1 landed at the core centre,
       190 um from the ID leg, and a later change of that bit would need a
       long new wire.
     - After global placement each unused cell is moved onto its twin,
       detailed placement puts the two side by side next to the ID leg, and
       both are then FIXED. The spare check requires each pair within 3 um.
     - Spare check on the placed and final layouts. A trial change to
       revision 3.
     - Fixed in the specification and in the flow of run 036, in which each
       bit's pair ended 0.3 to 0.7 um apart in ``cfu`` and 0.3 to 1.7 um in
       ``cfu_lanes4``, all west of x = 17 um. The spare check passed in runs
       036 to 039, 041 and 042, and failed on a copy with bit 0's cells
       5.24 um apart (run 036). The trial change to revision 3 was not run
       and is open. The change halt_on_error makes revision 3 from these
       cells and exercises this row, and the change halt_on_error's run will
       give its result.
   * - B6
     - low
     - At the 30 um rule a spare in lane 7 is 28.8 um away. Two hops of that
       wire and the gate add about 90 to 105 ps at SS, more than the 12 to
       67 ps of slack of the lane stages, so no spare can serve a lane
       register stage at 833 ps.
     - The specification states that the spares serve ``cfg_clk`` logic and
       control paths with more than about 100 ps of setup slack, and that
       lane, tree and row-tail datapath stages need a full-layer change.
     - None, a stated limit.
     - Fixed in the specification. No run tests it.
   * - B7
     - low
     - The ``dont_touch`` flags are stored in the database, and the tool
       refuses to reconnect a ``dont_touch`` cell or net, so a metal-only
       change that reconnects a revision bit or a spare fails as written.
     - A metal-only change clears ``dont_touch`` on exactly the cells and nets
       it uses, and its record lists them. Its spare check compares the rest
       with the record.
     - The later metal-only change, not part of this revision.
     - Fixed in the specification. The final databases of run 036 hold the
       flags that the row assumes (every spare, tie and revision tie cell
       under ``dont_touch``, the spare flops marked by the clock tree hook).
       No change has cleared them yet, so the row stays open. The change
       halt_on_error exercises it, and the change halt_on_error's run will
       give its result.
   * - B8
     - low
     - Section Implementation named the wrappers that hold the RTL's only
       cell instances without ``cfu_revision``, and the plan did not say which
       targets and configurations the roll-in retires. ``make signoff`` still
       ran ``signoff/cfu_min_pivot.toml``.
     - ``cfu_revision`` joins the wrapper list. ``make signoff`` runs each
       block's own configuration on the revision's layout. The ECO's patches,
       configurations and script leave main, and release 1.2 is rebuilt from
       its own commit, cdf16f2.
     - ``make signoff`` and ``make signoff-lanes4`` from an empty build
       folder.
     - Fixed in the specification and the Makefile. From an empty build
       folder ``make signoff`` ran ``signoff/cfu.toml`` on the revision's
       layout and gave SIGNOFF PASS (run 038), as ``make signoff-lanes4`` did
       with ``signoff/cfu_lanes4.toml`` (run 039). Runs 041 and 042 repeated
       both in a fresh clone of release 1.3. Their abstract comparisons took
       the reference views that release 1.2's own commit, cdf16f2, built.
   * - H1
     - medium
     - A live shadow shows the error and ``rst_n`` falls. The configuration
       domain sees the core in reset at edge e3 at the earliest, but the
       shadow's live flag clears only at e4, so a CONTROL write of 0x3 that
       takes effect at e4 is still halted and reads 0x2, while the interface
       said the halt stops once the core reset is seen. The bench's write
       during a core reset landed at e5 and passed only because the reset was
       caught at the first edge, not at the fourth that the interface allows.
     - The interface states that the halt stops from the second cycle in
       which the core reset is seen, and that a write at the sixth edge after
       ``rst_n`` falls or later is not overruled by the old flag. The bench
       writes at the sixth edge or later.
     - Run ``enable_halt_reset`` of the change's bench, on the RTL and on the
       synthesized and routed netlists.
     - Fixed in the interface and the bench patch. Run 045 ran the bench
       before the fix (the write at the fifth edge passed); the fixed bench
       passed in the simulator at seeds 1 and 4 and in run 046.
   * - H2
     - low
     - The interface said that a CONTROL read in the first cycle after
       ``rst_n``'s release returns the value held before the reset, while a
       write during the reset, or a halt in its first cycles, changes it.
     - The row gives the value that CONTROL holds then, since ``rst_n``
       leaves it unchanged.
     - Run ``enable_halt_reset`` (a write of 0x3 during the reset of a halted
       unit reads back 0x3 at release).
     - Fixed in the interface. The run passed in runs 045 and 046.
   * - H3
     - low
     - The section said that every spare lies within 30 um of the logic it
       joins. In ``cfu`` the error flag's QN runs 42.8 um to the west strip
       cluster and ``halt_on_error`` 48.5 um to the read leg's cluster. The
       slack table was the layout step's estimate without wires, from a
       version of the step that no longer printed timing.
     - The section gives the routed lengths, and ``make change-timing`` reports
       setup at SS and hold at FF through every net of the change with
       sign-off's parasitics. The table holds its figures.
     - ``make change-timing`` (runs 045 and 046).
     - Fixed in the specification and the Makefile.
   * - H4
     - low
     - The four-state reset simulation compiled ``rtl/`` only, so the patched
       register block never had the check that no control output is unknown
       after reset. A patch that left ``halt_q`` without its reset would have
       passed.
     - The simulation takes a source folder, and ``make
       halt-on-error-reset-sim`` runs it on the patched copy, in CI and in
       ``make signoff``.
     - ``make halt-on-error-reset-sim``. A copy without the reset of
       ``halt_q`` failed it (an unknown read of address 0x004).
     - Fixed. It passes on the patched RTL.
   * - H5
     - low
     - Section What the spares can serve still gave 7 bits for a new field,
       while this change used one ``cfg_clk`` flop and one or two AO32x1 of
       the register-block clusters, and all OR2x2 and the OA21x2 of
       ``cfu_lanes4``'s cluster c01.
     - The section gives the capacity after revision 3: 6 bits in either
       block, no OR2x2 or OA21x2 left in ``cfu_lanes4``'s c01.
     - The change's records.
     - Fixed in the specification.

The review's other cases held: an east-end hold fix (a cluster 20.9 um away,
11.5 to 18 ps per BUFx2 at FF), the tie loads (at most 8 inputs, about 6 fF),
routing (18.2% of the tracks, no overflow, 0.9% added to a channel's cells),
utilization (62.17% in ``cfu`` and 63.08% in ``cfu_lanes4`` with the reviewed
mix) and the ID values. The first layout with spares, built from the release's
RTL, passed sign-off's placement, structure and equivalence checks.

The halt_on_error review's other cases held: tiles n and n+1 complete and
n+2 waits when the error rises while n+1 loads; the bound of 11 ``cfg_clk``
and 5 ``clk`` cycles (48.2 ns) recomputed from the handshake RTL; a write in
the halt's cycle, ENABLE written 1 and HALT_ON_ERROR set with the error shown,
and the resume with a clear of LATEST or of FIRST only; the gate equations of
ENABLE's D, the spare flop's D and bit 1 of the read data in both blocks,
evaluated against the RTL patch over every state and data input at 38
addresses (and 60,000 random vectors for the read bit); fanout (at most 10
loads through buffers, on the configuration reset in ``cfu``); the spare
flop's own loop (four cells within 1 um on one clock pin); power-up from a
random state; the spare check against both records; and the spares of
``cfu_lanes4``'s cluster c01.

# Cartagena-CFU

Cartagena-CFU factors a 64x64 symmetric positive-definite FP32 tile into its lower
Cholesky factor, left-looking by column, with eight dot-product lanes and a banked tile
store of 16 fakeram_256x64 macros in two ping-pong buffers, so that the next tile loads
and the last one unloads while the current one factors. It is hardened as one flat ASAP7
block, `cfu`, at 1.2 GHz (833 ps at SS, 0.63 V, 100 C). Results are bit-exact to the
reference model in `model/`. A second block of the same RTL with four lanes,
`cfu_lanes4`, is hardened beside it (section Four-lane derivative). Both blocks
carry the functional ECO `min_pivot`, made on their released routed layouts, which
reports the smallest pivot of each tile (section Functional ECO min_pivot). The
specification is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`,
and the notes for the top-level owner `doc/integration.rst`.

![Placed cells of cfu coloured by unit](doc/img/cfu_layout.png)

Standard cells coloured by unit (unnamed synthesized cells and the ECO's cells take the
unit of the cells they connect to), macros outlined, routing not drawn. Final layout of
run 030 (the ECO on the released layout), drawn by `make picture`.

**Release 1.2** is commit cdf16f2 and holds both blocks with the functional ECO
`min_pivot`, made on their released routed layouts. Both are signed off: `make signoff`
and `make signoff-lanes4`, each as one call from a fresh clone of that commit (runs 032
and 033), rebuild each released layout from the frozen scripts, apply the ECO and run
the ECO's own configuration, `signoff/cfu_min_pivot.toml` and
`signoff/cfu_lanes4_min_pivot.toml`. Both give SIGNOFF PASS, with the frozen, goals and
record checks, and every own check, both equivalence steps and the views check pass in
the same calls. The commit carries the records of runs 030 and 031, whose figures the
plain runs repeat exactly. Later commits add the stream comparison on the patched RTL
and change documents only, so neither call's layout, configuration or checks changed.

**Release 1.1** was commit e0d6fdd and holds both blocks, `cfu` as released in 1.0 and
`cfu_lanes4`, without the ECO. Both are signed off: `make signoff` and `make signoff-lanes4`, each as
one call from a fresh clone of that commit (runs 026 and 027), give SIGNOFF PASS, and
every own check, both equivalence steps and the views check pass in the same calls.
The commit carries the records of runs 017 (`cfu`) and 024 (`cfu_lanes4`).
**Release 1.0** was commit 86038c5, `cfu` alone (run 020). `doc/releases.rst` lists the
releases. RTL freeze is declared at commit f7fc26f with the outline below
(`doc/plan.rst`, section RTL freeze). Later commits leave the eight-lane design as
released: CI synthesizes it and requires the release netlist's hash and an equivalence
proof against the current RTL (`make rtl-unchanged`).

## Targets and results

Figures of `cfu` with the ECO from the whole sign-off run 030 (`make signoff` with
`--record` at commit 8bea494, which `runs/signoff.csv` records under `cfu_min_pivot`) and from the
project's own checks in the same call, unless the row names another source. Run 032,
the plain call of release 1.2 from a fresh clone, repeated every figure. The
released layout without the ECO gave the figures of run 026 (release 1.1), quoted where
they differ.

| target | limit | measured | source |
|---|---|---|---|
| core clock `clk` at SS (0.63 V, 100 C) | 833 ps, 25 ps setup and 10 ps hold uncertainty | setup +8.7 ps (func), +88.0 ps (shift); release +7.7 ps | sign-off slack |
| configuration clock `cfg_clk` | 4.0 ns, 120 ps setup uncertainty, asynchronous | met in the same slack check | sign-off slack, crossings |
| hold, every corner | >= 0, 5% OCV | +8.8 ps (FF), +17.0 ps (TT), +31.5 ps (SS); release +9.5 ps (FF) | sign-off slack |
| port budgets | tin 330 ps, tout 375 ps, done and error 420 ps, register port 2.2 ns | every port constrained and met, port skew 28.4 ps (FF) | sign-off sdc, constrained, slack, clocks |
| clock | about 300 ps insertion, 30 ps skew at the port registers | 312 ps at SS, 28.4 ps port skew, 41.8 ps over all registers | sign-off clocks |
| macro clock-pin slew | at most 60 ps at TT | 19.8 to 21.2 ps at TT (29.2 ps at SS) | own macro clock slew check |
| throughput | at most 10,000 cycles per tile | 7,537 | bench workload |
| row latency | at most 26 cycles | 25 on every row | latency check and schedule model |
| column turnaround | at most 55 cycles | 53 worst (columns 48 to 55) | latency check and schedule model |
| per-stage slack | all >= 0, spread <= 120 ps | worst +12.3 ps, spread 54.9 ps | own check on the final layout |
| flop fanout | at most 24 loads, scan excluded | 0 outputs over, worst 24 (4 flops copied after placement) | own check on the final layout |
| SLVT share | at most 25% of cells | 0% (LVT 28.8%, RVT 71.2%) | own Vt check |
| static IR drop per rail | at most 3%, 2 mW per macro | 1.51% (10.6 mV) | sign-off ir |
| outline | 4:1, long edges north and south, 62% | 400.032 x 100.008 um die (40,006 um2), 62.0% at floorplan, 68.8% placed | flow, fixed at RTL freeze; sign-off goals |
| pins | tin north, tout south, the rest west | as specified | own floorplan check |
| routing layers | signals on M1 to M7 | M2 to M7 used, M8 and M9 empty | sign-off routing |
| cells | about 85,000 placed (estimate) | 79,067 synthesized (patched RTL), 90,158 placed | sign-off size and placement |
| macros | 16 fakeram_256x64 | 16 | sign-off macros |
| scan | 16 chains, each in one clock domain | 16 chains shift end to end, 17,829 flops with the ECO's 247 | own scan shift and floorplan checks |
| equivalence | the final netlist equals the RTL | proved against the patched RTL: the netlist with its 4 flop copies merged back (exit 0) and the copy region (sequential, proved) | `make equivalence`, `make copies-equivalence` |
| ECO goals | cells added <= 1,500, removed <= 600, resized <= 100, moved 0, nets rerouted <= 3,000 | 1,089, 94, 0, 0, 1,903 | sign-off frozen and goals |
| coverage | 90% of lines and branches | 99.3% lines, 99.1% branches (patched RTL) | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 93.3% (90.0% of control mutants) | sign-off mutants |
| power on the workload | | 122.2 mW at TT (62.9 mW macros, 10.7 mW clock, 2.1 mW leakage) | sign-off power (estimate: macro power is assumed) |

The macro has a typical timing view only, so every figure on a path through a macro is
an estimate.

## Four-lane derivative

![Placed cells of cfu_lanes4 coloured by unit](doc/img/cfu_lanes4_layout.png)

`cfu_lanes4` is the same unit with four lanes, at the same clock, modes, port budgets,
pins, layers, Vt rule and IR limit, and a tile-time goal of 20,000 cycles. Its top
(`rtl/lanes4/cfu_lanes4.sv`) is written from `rtl/cfu.sv` with LANES fixed at 4 by
`make lanes4-top`, and every other module is shared. At four lanes the half-sum adder and
the accumulator close four-cycle loops with no register-only stage (review finding C2),
and the eight-lane netlist is unchanged. Its RTL is frozen at 2e5d00c and its outline is
fixed (`doc/plan.rst`, sections Four-lane derivative and RTL freeze). The centre's units
are held between lanes 1 and 2 through global placement, and the even half of the write
data has a register in each half of the strip (run 023; the picture above is the ECO layout of run 031). It is signed
off by run 024, a whole sign-off run of that layout with every own check, and again by
run 027 in release 1.1. With the ECO `min_pivot` on that layout it is signed off by run
031, whose figures the table gives, and again by run 033 in release 1.2.

| target | limit | measured with the ECO, run 031 | source |
|---|---|---|---|
| setup at SS, func / shift | >= 0 | +2.9 ps (bank 0 read data into lane 0, an estimate) / +68.3 ps (release +84.3 ps: the ECO's new wires beside the clear's crossing, run 032's record); release +3.0 ps | sign-off slack |
| hold, FF / TT / SS | >= 0 | +8.0 / +16.3 / +21.8 ps; release +9.6 ps (FF) | sign-off slack |
| clock | about 300 ps insertion, 30 ps port skew | 300 ps at SS, 23.5 ps port skew (FF), 36.6 ps over all registers | sign-off clocks |
| macro clock-pin slew | at most 60 ps at TT | 21.5 ps at TT (29.5 ps at SS) | own macro clock slew check |
| tile time | at most 20,000 cycles | 14,965 | bench workload |
| row latency, column turnaround | 26, 55 cycles | 25, 51 (column 8) | latency check on `cfu_lanes4`, schedule model |
| per-stage slack | all >= 0, spread <= 120 ps | worst +2.8 ps (lane multiply stage 1), spread 61.2 ps | own check |
| flop fanout | at most 24 loads | 0 over (39 flops copied, 32 of them the even write data) | own check |
| SLVT share | at most 25% | 0% (LVT 24.2%, RVT 75.8%) | own Vt check |
| static IR drop | at most 3% | 1.11% (VSS, 7.7 mV) | sign-off ir |
| outline | 4:1, 62% at RTL freeze | 381.780 x 95.445 um die (36,439 um2), 62.0% at floorplan, 68.5% placed | flow, sign-off goals |
| cells | 102,000 ceiling (51,000 estimate) | 66,799 synthesized (patched RTL; 65,439 frozen), 75,185 placed | sign-off size; the estimate assumed 40% fewer cells than `cfu`, synthesis gives 18% fewer (specification, section Four-lane derivative) |
| hold buffers | | 2,659 in the released layout (`cfu`: 3,231), and 26 more by the ECO (`cfu`: 56) | final netlist, ECO record |
| scan | 16 chains, one domain each | 16 chains shift end to end | own scan shift and floorplan checks |
| equivalence | final netlist equals the RTL | proved against the patched RTL with the 39 copies merged back (exit 0), copy region proved | `make equivalence`, `make copies-equivalence` with `DESIGN=cfu_lanes4` |
| coverage, mutants | 90%; 85% and 70% | 99.3% / 98.9% (patched RTL); 93.3% and 95.0% | sign-off coverage, mutants |
| power on the workload | | 108.9 mW at TT (61.5 mW macros, 9.4 mW clock, 2.1 mW leakage) | sign-off power (estimate) |

Run 023 found why the first layout missed (run 022, -7.8 ps): left free, the row tail,
whose reciprocal square root connects only to the rest of it, settled at the empty
west end and pushed lane 0 one pair east of its macros. Its hand-off views (`make
DESIGN=cfu_lanes4 views`, in `build/lanes4/views`) carry its own name throughout, and a
trial top of one `cfu` and one `cfu_lanes4` built from the views alone meets every
interface at SS and FF, flat and with the models (run 025).

## Functional ECO min_pivot

The ECO adds two read-only registers to the core-status group of both blocks,
MIN_PIVOT (0x01C, the smallest passing pivot of the last factorization, 0x7FC00000 if
none passed) and MIN_PIVOT_INFO (0x020, its column and tile), and sets ID bits 7:4 to
revision 1 (specification, section Functional ECO min_pivot; interface, section
Registers). It was reviewed before the first ECO run (review findings M1 to M6).

The frozen RTL, scripts and constraints stay as they are, so make still rebuilds
each released layout. Every RTL, model, testbench and test change is a patch in
`eco/min_pivot/`, which `make min-pivot-src` applies to copies under `build/`. `make
min-pivot` synthesizes the patched copy with the project's synthesis script, finds the
new registers and those whose next-state logic changed (247 new, 32 changed: the read
data and acknowledge of the register block), copies their cones into the released
routed database with every start cell locked, removes the gates left dead, places,
clocks and stitches the new flops into the nearest chain of their domain, repairs and
routes only what changed, fills and writes the GDS (`flow/min_pivot.tcl`, run 029).
The ECO's sign-off configurations include each block's locked limits unchanged, take
the patched netlist and RTL, and hold the layout to the release's by a `[frozen]`
table (ports, pins, pin order, outline and placement), with the removed gates listed.

| figure | goal (specification) | `cfu`, run 030 | `cfu_lanes4`, run 031 |
|---|---|---|---|
| cells added | at most 1,500 | 1,089 | 1,062 |
| cells removed | at most 600 | 94 | 92 |
| start cells resized, moved | at most 100, 0 | 0, 0 | 0, 0 |
| nets rerouted | at most 3,000 | 1,903 | 1,836 |
| hold buffers added | | 56 | 26 |
| setup at SS, before / after | >= 0 | +7.7 / +8.7 ps | +3.0 / +2.9 ps |
| hold at FF, before / after | >= 0 | +9.5 / +8.8 ps | +9.6 / +8.0 ps |
| LEF and pin table | equal to release 1.1's | byte for byte equal | byte for byte equal |

Before the final stage three layouts of `cfu` missed setup (run 029): a 31-bit
compare in the tracker's load path (-136.6 ps) and, once registered, the same compare
built by synthesis as a ripple of 20 gates (-130.7 ps), both fixed in the RTL patch by
registering the compare in two halves; then the new cells, placed at their pins'
centroid, loaded the subtractor's copy far from its old loads (-28.5 ps), fixed by a
timing-driven incremental placement of the new cells and a second repair after
extraction.

## What is closed and what is open

Closed: the specification, interface and review tables (including the reviews of the
four-stage accumulator and reset trees, and of the flop copy stage), the bit-exact
reference and schedule models, the full-size RTL at LANES = 8, frozen at f7fc26f, the
testbench (on RTL and on the synthesized and routed netlists, and on `cfu_lanes4`), the
layout with the flop copies after global placement (run 014), the ECO stage with power
recovery and GDS, the two-step equivalence proof of the final netlist, the hand-off
views with their own check, a trial top of two blocks built from the views alone (runs
015 and 018, every interface met at SS and FF on the release views), the integration
notes, and the whole sign-off run from a clean checkout (runs 016, 017, 020 and 026).
For `cfu_lanes4`: its plan and review (findings L1 to L4), the four-cycle loops of
finding C2, its RTL freeze and outline, its placement by the plan (run 023), its whole
sign-off runs (run 024 and, from a clean checkout, run 027), its hand-off views and a
trial top beside `cfu` (run 025), and its three surviving mutants, argued equivalent
below.

Also closed: the ECO `min_pivot` on both blocks, from its specification and review to
its whole sign-off runs (runs 029 to 031) and release 1.2 (runs 032 and 033), and the cause of the flat timing's STA-3192
warning in the trial tops (run 028: the block port nets were timed before the top's
parasitics joined them; figures with top wires are unchanged).

Open:
- On the patched RTL the same mutants survive, renumbered by the draw: 6, 16, 104 and
  106 at eight lanes (104 and 106 are 103 and 105 below) and 4, 16 and 106 at four
  lanes (106 is 105 below). They change the same sequencer, lane and scaler logic,
  which the ECO does not touch, and the one mutant drawn in the ECO's logic was
  killed at both lane counts. `make min-pivot-stream-compare` repeats the stream
  comparison below with the patched RTL, testbench and cases as the reference: with
  each of the seven applied to a copy of the patched RTL, all 12 bench runs gave
  identical streams (403,609 reads, 116,233 writes and 53,345 beats at eight lanes,
  806,513, 116,236 and 53,832 at four). The same comparison of a copy with the
  `take_direct` compare stuck at 0 parted at the first macro write and failed.
- Four mutants survive, and we hold each to be equivalent at LANES = 8: the
  sequencer's inputs are only reset, start and its own final-write tag, so every
  factorization issues one fixed read sequence.
  - 6 (`stream_match_column[4]` stuck at 0) and 105 (`sum_column` loaded every cycle)
    change only terms of the issue rules that another term already decides; the issue
    streams of the RTL and the mutants are identical cycle by cycle (3,696 reads a tile).
  - 16 (`take_direct` compare stuck at 1) changes the scaler's factor only at the pivots
    of columns 62 and 63, when the scaler holds a diagonal-pass chunk and an empty slot,
    neither of which is written; the macro write streams are identical (15,840 writes).
  - 103 (lane 7 `pivot_value[7:0]` loaded every cycle) reloads the same pivot entry,
    which is not written between two loads; no reload in the directed and workload runs
    gave another value.

  With each applied to a copy of `rtl/`, `make stream-compare` gives identical read
  issue, macro write and tile-out streams on all 12 bench runs at eight lanes.
- At four lanes three mutants survive, 93.3% of all and 95.0% of the control mutants
  (`signoff run signoff/cfu_lanes4.toml --only mutants`). They are 4 and 16, the same
  changes as 6 and 16 above, and 105, the same change as 105 above. No tile, error case,
  reset or sequence of tiles can tell them apart, for the reason given above, and each
  is equivalent at four lanes as well. Each mutant's change, made in a copy of `rtl/`
  on the frozen RTL of 2e5d00c, was run through `make stream-compare DESIGN=cfu_lanes4
  CANDIDATE_RTL=DIR`. It runs the 12 runs of the sign-off bench on the RTL and on the
  copy and compares the read issues, macro writes and tile-out beats cycle by cycle.
  For each mutant all 12 runs gave identical streams, 716,166 reads, 103,180 writes and
  47,774 beats in all. The workload run alone has 36,960 reads (7,392 a tile), 5,280
  writes and 2,560 beats for its five tiles.
  - 4 (`stream_match_column[4]` read as 0 in `pivot_busy`) leaves `pivot_busy` false in
    columns 16 to 31 and 48 to 63. A probe of the sequencer's checks on the workload
    run shows the turn limit (`turn_ok`) holding the next diagonal pass back in every
    check where that differs. With `pivot_busy` tied to 0 altogether, all 12 runs
    still give identical streams.
  - 16 (the compare in the `take_direct` line replaced by 1) changes the factor in two
    cycles a tile (probe of the scaler, workload run), when r(62) and r(63) appear.
    The scaler then holds the diagonal-pass chunk of column 63 and an empty slot, and
    neither is written.
  - 105 (`sum_column` loaded with `column_after` every cycle) keeps `sum_column` one
    column ahead after the first check of each column. The same probe shows that this
    changes `data_ok` only in checks where the turn limit is not met, and `raw_ok`
    never.

  The comparison was seen to fail on a copy with the same compare stuck at 0 instead
  (`take_direct` never set, so a column's first row takes the previous column's
  factor). On the workload run its write stream differs at the first write, and its
  bench fails.
- The row latency at four lanes is counted from the read that completes a row's last
  chunk, its second half (review finding L1). Counted from the first half-chunk read, the
  same path would take 29 cycles against the limit of 26.
- The plan's clock trunk and 50 ps macro clock lead were not kept. The specification's
  clock plan now describes the tree as built and why (section Clock plan).
- The equivalence tool gave no answer on the netlist with flop copies in four modes, so
  the proof is split into the merged netlist and an open sequential check of the copy
  region (`tools/README.rst`). The sign-off configuration lists the four copied
  registers for its RTL compare (`[[retimed]]`), which pairs each register with one flop.

## Building and testing

The test command, which CI runs (`.ci/run`):

    make ci

It runs the two blocks side by side. For `cfu`: the check that the four-lane top is
written from `rtl/cfu.sv`, the model self-tests, the test cases, the FP unit, store and
engine unit benches, the latency check, the four-state reset simulation, the testbench at
LANES = 4 by configuration, the sign-off checks `lock`, `design`, `bench`, `mutants` and
`coverage`, the ECO configuration's `lock`, `design` and `bench` on the patched copy,
the eight-lane netlist against release 1.0 (`rtl-unchanged-ci`), the layout at full
size through detailed routing, the flow's ECO stage with its power recovery and GDS,
the ECO `min_pivot` on that layout, a check of router violations and slack of all
three, the macro clock slew, the two equivalence steps of the ECO's netlist against the
patched RTL, the sign-off constraint and tap checks on the placed design (`--early`),
and the own floorplan (placed design and ECO layout), per-stage slack, fanout, Vt and
scan shift checks on the ECO layout. For `cfu_lanes4`
(`DESIGN=cfu_lanes4`, in `build/lanes4`): its latency check, reset simulation, sign-off
`lock`, `design`, `bench`, `mutants` and `coverage`, its layout through placement, its
`--early` check and its floorplan check. A failing own check passes CI only while
`signoff/pending` lists it. `make signoff` rebuilds `cfu` from a clean checkout, applies
the ECO and runs the ECO configuration's whole sign-off (about 36 GB), the own checks,
both equivalence steps and `make views` on the ECO layout. `make signoff-lanes4` does
the same for `cfu_lanes4`. `FINAL=release` takes any of these targets back to the
released layout, its own configuration and the frozen RTL.
`make picture` redraws the layout picture from the final DEF, and `make trial-top` places
two blocks from the views in a trial top, routes it and times its ports at SS and FF,
outside CI (integration notes, section Placing the block). `TOP_DESIGN=cfu_mixed` puts a
`cfu_lanes4` east of the `cfu` block. `make help` lists the stages.
A CI trial of commit 95de11f in a fresh clone, with an empty HOME and a bare environment
(PATH only), ran `.ci/run` and passed in 43.9 minutes (2,634 s), both sequences side by
side, the ECO stage and its checks included, with no other job on the machine. An
earlier trial of commit 80e2765 passed in 32.3 minutes; the runs differ in
nothing that CI builds, and we have not traced the difference. A first trial of an
earlier commit failed in the eight-lane release check, whose proof had taken the ECO's
RTL; that is fixed. Later commits change only the README, the release list and the run
records.

Release procedure: record each block's figures with `make signoff SIGNOFF_ARGS=--record`
(and `DESIGN=cfu_lanes4`) and commit `runs/signoff.csv` with the run records; then run a
plain `make signoff` and `make signoff-lanes4` in a fresh clone of that new commit, one
after the other, which must give SIGNOFF PASS with every own check; name that commit
the release in this README and in `doc/releases.rst`. Releases are named by commit
only; the repository keeps no tags.

`cfu` is one flat level with no hardened partition inside it, so flat timing across a
hierarchy does not apply: the sign-off run times the whole block at once.

The project needs the sign-off command `signoff` (configured in `signoff/cfu.toml` and
`signoff/cfu_lanes4.toml`, with the specification's locked limits beside them), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, OpenROAD, Verilator, Python 3.11 with pytest, and the
team's synthesis, layout, simulation and equivalence tools, which are named only in
`tools/` (see `tools/README.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `cfu.sv` is the top, and `lanes4/cfu_lanes4.sv` the four-lane top written from it |
| tb/ | top-level testbench, the project's macro simulation model and a probe that prints the engine's streams |
| tests/ | test cases from the model, unit benches, latency check |
| model/ | bit-exact reference model, schedule model, case and seed-table generators |
| constraints/ | SDC for the functional and scan-shift modes, and for the trial top |
| flow/ | floorplan, macro, pin, power-grid, scan, clock-tree, flop copy, ECO and view scripts, the derivative's settings in flow/lanes4/, and the trial top in flow/top/ |
| scripts/ | own checks (floorplan rules, per-stage slack, fanout, Vt share, scan shift, views), the flop copy equivalence, the stream comparison and the layout picture |
| signoff/ | sign-off configuration and locked limits of each block, and the pending list |
| design.json, designs/ | design descriptions of `cfu` and of `cfu_lanes4` |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the team's tools |

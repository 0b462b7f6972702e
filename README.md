# Cartagena-CFU

Cartagena-CFU factors a 64x64 symmetric positive-definite FP32 tile into its lower
Cholesky factor, left-looking by column, with eight dot-product lanes and a banked tile
store of 16 fakeram_256x64 macros in two ping-pong buffers, so that the next tile loads
and the last one unloads while the current one factors. It is hardened as one flat ASAP7
block, `cfu`, at 1.2 GHz (833 ps at SS, 0.63 V, 100 C). Results are bit-exact to the
reference model in `model/`. A second block of the same RTL with four lanes,
`cfu_lanes4`, is hardened beside it (section Four-lane derivative). The specification
is `doc/plan.rst`, the port and register behaviour `doc/interface.rst`, and the notes
for the top-level owner `doc/integration.rst`.

**Revision 3** is release 1.3's layout with the metal-only change `halt_on_error`:
CONTROL bit 1, HALT_ON_ERROR, lets the unit clear ENABLE by itself when a pivot fails,
so tiles queued behind a failing one do not start, and ID bits 7:4 read 3. Nine spare
cells per block take the new function and two tie cells swap their nets; no cell is
added, removed, moved or resized, fill included, and only wires and vias change
(specification, section Metal-only change halt_on_error). `rtl/` and release 1.3's
scripts are unchanged, so make rebuilds release 1.3's routed database, and the change
is a script on it (`flow/halt_on_error.tcl`) with its RTL, testbench and test patches in
`eco/halt_on_error/`, which make applies to copies under `build/`. Its sign-off
configurations, `signoff/cfu_halt_on_error.toml` and
`signoff/cfu_lanes4_halt_on_error.toml`, include the blocks' locked limits and a
`[frozen]` table that keeps the base layers, ports, pins, pin order and outline of
release 1.3's routed layout. `make signoff` and `make signoff-lanes4` now build and sign
off the changed layouts.

**Release 1.3** (commit dda6ad4) holds revision 2 of both blocks, a full-layer layout on
the outline and pins of release 1.2. Its RTL carries the register change that release
1.2 made as an ECO (MIN_PIVOT and MIN_PIVOT_INFO, the smallest pivot of each tile),
reads 2 in ID bits 7:4 from eight named tie cells that a metal-only change can
reconnect, and its layout holds clusters of spare cells for metal-only changes after
release (section Spare cells and revision field).

![Placed cells of cfu coloured by unit](doc/img/cfu_layout.png)

Standard cells coloured by unit (unnamed synthesized cells take the unit of the cells
they connect to), spare cells as black marks at their clusters' centres, macros
outlined, routing not drawn. Final layout of run 038 (revision 2), drawn by `make
picture`; revision 3 places every cell where revision 2 does.

The change on `cfu` is signed off: `make signoff SIGNOFF_ARGS=--record` at commit
3dd2aa6 gave SIGNOFF PASS on `signoff/cfu_halt_on_error.toml` (run 045), with the
frozen check passing on the base layers (0 cells added, removed, resized or moved, 27
nets rerouted against a goal of 40), and every own check, the spare check against the
change's record, both equivalence proofs and the views check passed, the final
floorplan check after a fix that run 045 records. Its LEF and pin table equal release
1.3's. `cfu_lanes4`'s change passed the same way (run 046, section Four-lane
derivative). Revision 3 becomes release 1.4 once plain `make signoff` and `make
signoff-lanes4` from a fresh clone of one commit give SIGNOFF PASS with every own
check (release procedure below). For commit 6f4444c, `cfu`'s call passed (run 049,
with the record check equal to run 045 and the three planted faults caught), and
`cfu_lanes4`'s sign-off run passed (run 050) while its own checks were cut before
they finished; a whole call of it is the one step left, and `doc/releases.rst` names
the release then.

Revision 2 of both blocks is signed off and released as release 1.3: whole calls with
`--record` from an empty build folder, `make signoff` at commit 4b6ee1a (run 038) and
`make signoff-lanes4` at 0c68642 (run 039), then plain `make signoff` and `make
signoff-lanes4` in a fresh clone of dda6ad4 with figures equal to those records, every
own check, the spare check, both equivalence steps and the views check (runs 041 and
042). Release 1.3 is rebuilt from its own commit (`git worktree add ../release-1.3
dda6ad4`, then `make signoff` and `make signoff-lanes4` there). The LEFs and pin tables
equal release 1.2's (`make abstract-compare`), and a trial top built from release 1.3's
views met every interface (run 043). The RTL of both blocks is frozen at commit 87cdc51
(`doc/plan.rst`, section RTL freeze), and `make rtl-unchanged` holds the eight-lane
netlist to that freeze's hash and proves it equal to the current RTL. The outline stays
the one fixed at the first RTL freeze.

Earlier releases: **release 1.2**, commit cdf16f2, held both blocks with the functional
ECO `min_pivot`, made on release 1.1's routed layouts (runs 029 to 033); **release
1.1**, commit e0d6fdd, both blocks without the ECO (runs 026 and 027); and **release
1.0**, commit 86038c5, `cfu` alone (run 020). Each release is rebuilt from its own
commit, for example `git worktree add ../release-1.2 cdf16f2`, then `make signoff` and
`make signoff-lanes4` in that folder, which rebuild its layouts, its ECO and its
sign-off runs. `doc/releases.rst` lists the releases.

## Targets and results

Figures of `cfu` with the change `halt_on_error` from the whole sign-off run 045
(`make signoff` with `--record` at commit 3dd2aa6, which `runs/signoff.csv` records
under `cfu_halt_on_error`) and from the project's own checks in the same call, unless
the row names another source. The layout's figures equal release 1.3's (runs 038 and
041) to the picosecond, since the change touches only `cfg_clk` logic with a
nanosecond of slack; run 045's record compares them.

| target | limit | measured | source |
|---|---|---|---|
| core clock `clk` at SS (0.63 V, 100 C) | 833 ps, 25 ps setup and 10 ps hold uncertainty | setup +15.2 ps (func, bank 5 read data into lane 5, an estimate), +133.1 ps (shift); release 1.2 +8.7 ps | sign-off slack |
| configuration clock `cfg_clk` | 4.0 ns, 120 ps setup uncertainty, asynchronous | met in the same slack check | sign-off slack, crossings |
| hold, every corner | >= 0, 5% OCV | +8.8 ps (FF), +17.7 ps (TT), +32.1 ps (SS); release 1.2 +8.8 ps (FF) | sign-off slack |
| port budgets | tin 330 ps, tout 375 ps, done and error 420 ps, register port 2.2 ns | every port constrained and met, port skew 19.8 ps | sign-off sdc, constrained, slack, clocks |
| clock | about 300 ps insertion, 30 ps skew at the port registers | 309 ps at SS, 19.8 ps port skew, 30.6 ps over all registers | sign-off clocks |
| macro clock-pin slew | at most 60 ps at TT | 21.5 ps worst at TT (29.4 ps at SS) | own macro clock slew check |
| throughput | at most 10,000 cycles per tile | 7,537 | bench workload |
| row latency | at most 26 cycles | 25 on every row | latency check and schedule model |
| column turnaround | at most 55 cycles | 53 worst (columns 48 to 55) | latency check and schedule model |
| per-stage slack | all >= 0, spread <= 120 ps | worst +13.2 ps (lane multiply stage 1), spread 110.4 ps | own check on the final layout |
| flop fanout | at most 24 loads, scan excluded | 0 outputs over (4 flops copied after placement) | own check on the final layout |
| SLVT share | at most 25% of cells | 0% (LVT 28.5%, RVT 71.5%) | own Vt check |
| static IR drop per rail | at most 3%, 2 mW per macro | 1.30% | sign-off ir |
| outline | 4:1, long edges north and south, 62% | 400.032 x 100.008 um die (40,006 um2), as released; the frozen netlist fills 61.8% of it (cells and macros over the core), 68.7% placed | flow, fixed at RTL freeze; sign-off goals |
| pins, LEF | tin north, tout south, the rest west; unchanged for the top | as specified; LEF and pin table equal to release 1.2's | own floorplan check, `make abstract-compare` |
| routing layers | signals on M1 to M7 | M2 to M7 used, M8 and M9 empty | sign-off routing |
| cells | about 85,000 placed (estimate) | 79,954 synthesized from the patched RTL (release 1.3: 78,768), 90,604 placed, all kept by the change | sign-off size and placement |
| macros | 16 fakeram_256x64 | 16 | sign-off macros |
| spare cells | 1 to 2% of the cell area, every cell within 30 um of a cluster | 34 clusters, 930 spares and 310 tie cells, 139.1 um2 (1.0% of the placed cells), worst distance 28.6 um; 9 spares used by the change, the rest unchanged | own spare check on the final layout, run 045 (the same figures in runs 036, 038 and 041) |
| metal-only change | same cells in the same places, fill included; ports, pins, pin order and outline kept | 0 cells added, removed, resized or moved; 27 nets rerouted (goal at most 40); masks M1 to M7 and V1 to V6 new | sign-off frozen and goals, `make mask-list` |
| halt on error | ENABLE reads 0 within 11 `cfg_clk` and 5 `clk` cycles (48.2 ns) of `error` rising | at most 34.1 ns over 14 halts (8.5 `cfg_clk`, 41.0 `clk` cycles), bracketed by back-to-back reads | bench runs `registers_halt` and `enable_halt_reset` in run 045 |
| scan | 16 chains, each in one clock domain | 16 chains shift end to end; the 140 spare flops are on none | own scan shift and floorplan checks |
| equivalence | the final netlist equals the RTL | patched RTL proved equal to its synthesized netlist, and that netlist to the changed layout's with its 4 flop copies merged back, register by register (exit 0 each); copy region proved | `make equivalence`, `make copies-equivalence` (run 045) |
| coverage | 90% of lines and branches | 99.3% lines, 99.1% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 control | 93.3% (90.0% of control mutants) | sign-off mutants |
| power on the workload | | 122.0 mW at TT (62.8 mW macros, 10.7 mW clock, 2.1 mW leakage) | sign-off power (estimate: macro power is assumed) |

The macro has a typical timing view only, so every figure on a path through a macro is
an estimate.

## Four-lane derivative

![Placed cells of cfu_lanes4 coloured by unit](doc/img/cfu_lanes4_layout.png)

`cfu_lanes4` is the same unit with four lanes, at the same clock, modes, port budgets,
pins, layers, Vt rule and IR limit, and a tile-time goal of 20,000 cycles. Its top
(`rtl/lanes4/cfu_lanes4.sv`) is written from `rtl/cfu.sv` with LANES fixed at 4 by
`make lanes4-top`, and every other module is shared. Its outline is fixed
(`doc/plan.rst`, sections Four-lane derivative and RTL freeze). The centre's units are
held between lanes 1 and 2 through global placement, and the even half of the write
data has a register in each half of the strip (run 023).

The change `halt_on_error` on `cfu_lanes4` is signed off: `make signoff-lanes4
SIGNOFF_ARGS=--record` at commit 35717a3 gave SIGNOFF PASS on
`signoff/cfu_lanes4_halt_on_error.toml` (run 046), with the frozen check on the base
layers (0 cells added, removed, resized or moved, 28 nets rerouted), and its figures
stay within a picosecond of release 1.3's; the table below is run 039's, which run 046
repeats. Revision 2 of `cfu_lanes4` was signed off by `make signoff-lanes4
SIGNOFF_ARGS=--record` from an empty build folder at commit 0c68642 (run 039), with
every own check, the spare check, both equivalence steps and the views check, and its
LEF and pin table equal release 1.2's. Release 1.3's plain run 042 gave the same
figures. Its first
layout on the revision's RTL missed setup by 41.9 ps (run 036): after the macro gates
were moved one level up the tree, a BUFx4 of the register tree took five of them, ran at
170 ps slew and clocked their macros after the registers. The flow now makes the driver
of every net that takes a macro gate a BUFx12, in `cfu_lanes4` only (run 037).

| target | limit | measured, run 039 | source |
|---|---|---|---|
| setup at SS, func / shift | >= 0 | +5.6 ps (tile-out skid count into its read address) / +99.0 ps; release 1.2 +2.9 ps | sign-off slack |
| hold, FF / TT / SS | >= 0 | +9.6 / +16.8 / +31.7 ps; release 1.2 +8.0 ps (FF) | sign-off slack |
| clock | about 300 ps insertion, 30 ps port skew | 305 ps at SS, 14.3 ps port skew, 27.1 ps over all registers | sign-off clocks |
| macro clock-pin slew | at most 60 ps at TT | 20.5 ps at TT (28.5 ps at SS) | own macro clock slew check |
| tile time | at most 20,000 cycles | 14,965 | bench workload |
| row latency, column turnaround | 26, 55 cycles | 25, 51 (column 8) | latency check on `cfu_lanes4`, schedule model |
| per-stage slack | all >= 0, spread <= 120 ps | worst +4.3 ps (lane multiply stage 2), spread 103.7 ps | own check |
| flop fanout | at most 24 loads | 0 over (38 flop copies) | own check |
| SLVT share | at most 25% | 0% (LVT 24.7%, RVT 75.3%) | own Vt check |
| static IR drop | at most 3% | 1.09% (7.6 mV) | sign-off ir |
| outline | 4:1, 62% at RTL freeze | 381.780 x 95.445 um die (36,439 um2), as released; the frozen netlist fills 62.3% of it, 68.9% placed | flow, sign-off goals |
| cells | 102,000 ceiling (51,000 estimate) | 66,215 synthesized, 76,446 placed | sign-off size; synthesis gives 16% fewer cells than `cfu`, not the 40% estimated (specification, section Four-lane derivative) |
| spare cells | as `cfu` | 30 clusters, 822 spares and 274 tie cells, 123.0 um2, worst distance 28.2 um; 9 used by the change | own spare check, runs 036 and 046 |
| hold buffers | | 2,994 (release 1.2: 2,686) | final netlist, run 039's record |
| scan | 16 chains, one domain each | 16 chains shift end to end, spare flops on none | own scan shift and floorplan checks |
| equivalence | final netlist equals the RTL | proved with the 38 copies merged back (exit 0), copy region proved | `make equivalence`, `make copies-equivalence` with `DESIGN=cfu_lanes4` |
| coverage, mutants | 90%; 85% and 70% | 99.3% / 98.9%; 93.3% and 95.0% | sign-off coverage, mutants |
| power on the workload | | 110.1 mW at TT (61.5 mW macros, 10.2 mW clock, 2.1 mW leakage); release 1.2 108.9 mW | sign-off power (estimate) |

Its hand-off views (`make DESIGN=cfu_lanes4 views`, in `build/lanes4/views`) carry its
own name throughout, and a trial top of one `cfu` and one `cfu_lanes4` built from
release 1.3's views met every interface at SS and FF, with the models and flat (run
043).

## Spare cells and revision field

The floorplan places clusters of spare cells after the taps and the grid, by a rule from
the floorplan: the logic region, each channel between the two macros of a pair and the
strips at the die's ends are cut into the fewest grid cells that keep every standard
cell within 30 um (Manhattan) of a cluster's centre (specification, section Spare
cells). A cluster holds 27 cells: four scan flops, inverters, NAND, NOR, AND, OR,
AO32, AO332, AO22, OAI22, AO21, OA21 and XOR gates, and BUFx2 and BUFx4 for hold fixes.
The two clusters beside the register block hold six flops, four of them on `cfg_clk`,
and more AO32 and inverters. Every input is tied low by a TIELOx1 of its cluster (at
most eight inputs each), outputs stay open, and each spare flop's clock is on a leaf of
its domain's tree, so a metal-only change needs no clock wire. The cells are FIXED and
`dont_touch`, and the scan, flop copy and power recovery stages pass them over. The
flow writes a record of every spare (`spare_cells.tsv`), and `make spare-check` and
`spare-check-final` hold the placed and final layouts to it and to the rule.

ID bits 7:4 read 2 in revision 2 from `u_regs.u_revision`, which holds a TIEHIx1 and
a TIELOx1 for each bit. Synthesis and layout keep all eight, and each bit's two cells
are FIXED side by side, so a metal-only change sets another revision by moving one net.
Release 1.1 reads 0 there, release 1.2 reads 1, and revision 3 reads 3: the change
`halt_on_error` swaps the nets of bit 0's two tie cells.

The change `halt_on_error` is the first to use the spares. In `cfu` it takes a
`cfg_clk` flop, two inverters, an AO32, an AND2, two OR2 and the OA21 of the west strip
cluster next to the ENABLE register, and an AO32 of a register-block cluster for the
read leg; in `cfu_lanes4` all nine come from one register-block cluster. The script
finds every tapped and cut net by query from named registers and ports, clears
`dont_touch` on exactly the cells and nets it uses, and writes a record
(`halt_on_error_changes.tsv`) that the spare check then holds the used spares to,
while every other spare stays held to release 1.3's record (`make spare-check-final`,
and `make spare-check-change-fault`, which must fail on a copy of the record that
leaves a used spare out). A later field at the west end can have at most 6 bits in
either block.

The ECO `min_pivot` of release 1.2 is now part of the sources: the registers
MIN_PIVOT and MIN_PIVOT_INFO (specification, section Functional ECO min_pivot, with
review findings M1 to M6). `make revision-port-equivalence` shows that `rtl/` equals
release 1.2's patched RTL but for the revision field: with ID bits 7:4 taken from a
port in copies of both, the two synthesized netlists are proved equal (run 034).

## What is closed and what is open

Closed: the specification, interface and review tables (including the reviews of the
four-stage accumulator and reset trees, the flop copy stage, the ECO `min_pivot`,
revision 2's spare cells and revision field, findings B1 to B8, and the change
`halt_on_error`, findings H1 to H5), the bit-exact reference and schedule models, the
full-size RTL at LANES = 8 and 4, the testbench (on RTL and on the synthesized and
routed netlists), the layout with the flop copies after global placement, the ECO stage
with power recovery and GDS, the equivalence proofs of the final netlist, the hand-off
views with their own check, trial tops of two blocks built from the views alone (runs
015, 018, 025 and 043), and the integration notes. Releases 1.0 to 1.3 were each signed
off by plain `make signoff` calls from a fresh clone.

For revision 3, the metal-only change `halt_on_error` of both blocks: its section of
the specification and the interface, reviewed by a reviewer who had no part in it
(H1 to H5, each taken in); the patches of the RTL, testbench and store bench, with the
halt tests on RTL and netlists and three faults in the new logic that the bench
catches; the layout script on release 1.3's routed databases, with the spare check
against the change's record and its fault; the whole sign-off runs with `--record` of
both changed layouts, SIGNOFF PASS with the frozen check keeping the base layers (runs
045 and 046); every own check; the two-proof equivalence of the changed netlists; LEFs
and pin tables equal to release 1.3's; and the mask list in the integration notes.

Open:
- Release 1.4 is not named yet. The first plain `make signoff` from a fresh clone
  (run 048) failed because the target did not make the change's patched copies and
  their synthesis before the sign-off run. From a fresh clone of the fixed commit
  6f4444c, plain `make signoff` then gave SIGNOFF PASS with every own check (run 049).
  Plain `make signoff-lanes4` from a fresh clone of 6f4444c gave SIGNOFF PASS in its
  sign-off run (run 050, record equal to run 046), but its own checks were cut before
  they finished, so release 1.4 waits for one whole call of it.
- The project's one-step equivalence proof of a changed netlist against the patched RTL
  found no relation between the registers within its budget, in four settings (run
  045), while release 1.3's netlist still proves in about a minute. The change is
  proved in two steps instead (through the synthesized patched netlist), each at exit
  0, and sign-off's equiv and rtl checks pass on it; why the one-step search fails was
  not traced.
- The change's halt bound is checked by the bench through back-to-back register reads,
  which bracket each halt to 8 ns, so a halt up to two `cfg_clk` cycles late would
  still pass. The worst bracket was 34.1 ns against the bound of 48.2 ns (run 045).
- The first `cfg_clk` cycle in which the core reset is seen can still halt the unit on
  the shadow from before the reset (review finding H1). The interface states it and
  the bench keeps its writes clear of it; the RTL does not mask it, which would take
  one more spare gate.
- `cfu_lanes4`'s power rose by 1.2 mW against release 1.2. Split by cell (run 041's
  record), 0.87 mW of it is the clock tree, whose builder now drives leaves of 32 to 36
  registers with BUFx12 (538 of 550 tree buffers, 181 of 562 in release 1.2), and
  0.18 mW the spare flops' clock pins. Why the builder's leaf clusters grew on this
  placement was not traced. Its hold buffers rose by 308 (run 039).
- `cfu`'s hold buffers rose from 3,287 (release 1.2) to 3,590, most of them before the
  macro pins and the tile-in and tile-out registers; the cause is not separated from
  placement noise (run 038). At FF the macro clock pins now arrive 15.4 ps after the
  registers that feed them on average, against 12.9 ps in release 1.2 (run 041's
  record), which asks a little more hold delay at every macro input. Its per-stage
  slack spread rose from 54.9 to 110.4 ps, within the 120 ps limit, because synthesis
  now maps the alignment select of the accumulator's adder into 9 gate levels where
  release 1.2 had 13 (+123.6 against +24.4 ps, run 041's record). A later synthesis can
  move that stage again.
- The same mutants survive on the revision 2 RTL and on the change's patched RTL as on
  release 1.2's patched RTL: 6, 16, 104 and 106 at eight lanes, and 4, 16 and 106 at
  four (runs 045 and 046). We hold each to be equivalent: the sequencer's inputs are
  only reset, start and its own final-write tag, so every factorization issues one
  fixed read sequence, and the changes touch only terms that another term decides or
  values that are never written (runs 030 and 034 give the argument for each). With
  each applied to a copy of `rtl/`, `make stream-compare` gives identical read issue,
  macro write and tile-out streams on all 12 bench runs (403,609 reads, 116,233 writes
  and 53,345 beats at eight lanes; 806,513, 116,236 and 53,832 at four, with
  `DESIGN=cfu_lanes4`). A copy with the `take_direct` compare stuck at 0 fails the same
  comparison. Sign-off's draw placed no mutant in the change's logic, which the three
  planted faults cover instead.
- The row latency at four lanes is counted from the read that completes a row's last
  chunk, its second half (review finding L1). Counted from the first half-chunk read, the
  same path would take 29 cycles against the limit of 26.
- The plan's clock trunk and 50 ps macro clock lead were not kept. The specification's
  clock plan describes the tree as built and why (section Clock plan).
- The equivalence tool gave no answer on the netlist with flop copies in four modes, so
  the proof is split into the merged netlist and an open sequential check of the copy
  region (`tools/README.rst`). The sign-off configurations list the copied registers
  for their RTL compare (`[[retimed]]`), which pairs each register with one flop.
- CI took 18.9 minutes in its last trial (run 052), within the 30-minute aim, with the
  four-lane sequence the longer one.

## Building and testing

The test command, which CI runs (`.ci/run`):

    make ci

Before it, `.ci/run` looks for every program from Debian's packages that the checks
run, directly or through the flow, the simulators and the sign-off command (`patch`,
`rsync`, `make`, `git`, GNU `time` and a C++ compiler among them), and installs the
package of any that is missing. The EDA tools, the kit and Python must be installed.

It runs the two blocks side by side. For `cfu`: the eight-lane netlist against the RTL
freeze (`rtl-unchanged-ci`), release 1.3's layout at full size through detailed routing
and the ECO stage with its power recovery and GDS, the change `halt_on_error` on it, a
check of router violations and slack of each, the macro clock slew, the two-proof
equivalence of the changed netlist against the patched RTL and the equivalence of
release 1.3's netlist against the RTL, each with its flop copy region, the change's
sign-off `frozen` check, the sign-off constraint and tap checks on the placed design
(`--early`), the own floorplan and spare checks on the placed design, the per-stage
slack, fanout, Vt, scan shift, floorplan and spare checks on the changed layout, and
the spare check's fault with a used spare left out of the change's record. For
`cfu_lanes4` (`DESIGN=cfu_lanes4`, in `build/lanes4`): its latency check, reset
simulation, sign-off `lock`, `design`, `bench`, `mutants` and `coverage`, its layout
through placement, its `--early` check, and its floorplan and spare checks. Then the
check that the four-lane top is written from `rtl/cfu.sv`, the model self-tests, the
test cases, the FP unit, store and engine unit benches, the latency check, the
four-state reset simulation on `rtl/` and on the change's patched copy, the testbench
at LANES = 4 by configuration, and `cfu`'s sign-off `lock`, `design`, `bench`,
`mutants` and `coverage` on `rtl/` and `lock`, `design` and `bench` on the change's
configuration. Every target prints its time. A failing own check passes CI only while
`signoff/pending` lists it.

`make signoff` rebuilds `cfu` from a clean checkout, release 1.3's layout and the
change `halt_on_error` on it, and runs the change's whole sign-off (about 36 GB; 47
minutes for the sign-off command alone in run 045; release 1.3's plain calls took 53
and 62 minutes in runs 041 and 042), the own checks with the spare check and its fault,
both equivalence steps, `make views`, the reset simulation of the patched copy, the
change's timing (`make change-timing`) and its mask list (`make mask-list`). `make
signoff-lanes4` does the same for `cfu_lanes4`. `FINAL=release` on any of these targets
takes release 1.3's layout with the blocks' own configurations instead. `make
abstract-compare REFERENCE_VIEWS=DIR` holds the views' LEF and pin table to a release's.
`make picture` redraws the layout picture from the final DEF, and `make trial-top` places
two blocks from the views in a trial top, routes it and times its ports at SS and FF,
outside CI (integration notes, section Placing the block). `TOP_DESIGN=cfu_mixed` puts a
`cfu_lanes4` east of the `cfu` block. `make help` lists the stages.

A CI trial of commit 482f2ed in a fresh clone, with an empty HOME, a bare environment
(PATH only) and the Debian packages `patch` and `rsync` removed, installed both and
passed in 18.9 minutes (1,132 s, run 052, under an execve trace, on an otherwise idle
machine). Later commits change only documents and run records. The per-target times
show where the time goes. The `cfu` sequence took 16.2 minutes: sign-off checks 313 s,
`rtl-unchanged-ci` 65 s, layout to the ECO stage 220 s, the change's layout 32 s and
the checks of both layouts 344 s, three at a time. The second sequence took 18.8
minutes: sources, model and cases 43 s, `cfu_lanes4`'s latency check 41 s, sign-off
checks 340 s, placement 98 s and `early` 206 s, the unit benches 141 s, `cfu`'s latency
check 81 s, and the change's sign-off bench check 152 s. The trial of run 047 took 26.7
minutes while the machine also ran other checks.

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
| flow/ | floorplan, macro, pin, power-grid, spare cell, scan, clock-tree, flop copy, ECO and view scripts, the derivative's settings in flow/lanes4/, and the trial top in flow/top/ |
| scripts/ | own checks (floorplan rules, spare cells, per-stage slack, fanout, Vt share, scan shift, views), the flop copy equivalence, the stream comparison and the layout picture |
| signoff/ | sign-off configuration and locked limits of each block, and the pending list |
| design.json, designs/ | design descriptions of `cfu` and of `cfu_lanes4` |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the team's tools |

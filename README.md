# Cartagena-CFU

Cartagena-CFU factors a 64x64 symmetric positive-definite FP32 tile into its lower
Cholesky factor, left-looking by column, with eight dot-product lanes and a banked tile
store of 16 fakeram_256x64 macros in two ping-pong buffers, so that the next tile loads
and the last one unloads while the current one factors. It is hardened as one flat ASAP7
block, `cfu`, at 1.2 GHz (833 ps at SS, 0.63 V, 100 C). Results are bit-exact to the
reference model in `model/`. The specification is `doc/plan.rst`, the port and register
behaviour `doc/interface.rst`, and the notes for the top-level owner
`doc/integration.rst`.

![Placed cells of cfu coloured by unit](doc/img/cfu_layout.png)

Standard cells coloured by unit (unnamed synthesized cells take the unit of the cells
they connect to), macros outlined, routing not drawn. Final layout of run 013 (RTL frozen
at f7fc26f, flow of commit 919c411), drawn by `make picture`.

**Status: not signed off.** The whole sign-off run 013 on the frozen RTL gives SIGNOFF
PASS (28 checks), and the project's own checks pass except flop fanout: 6 flop outputs
still drive more than 24 loads (worst 35), listed in `signoff/pending`. RTL freeze is
declared at commit f7fc26f with the outline below (`doc/plan.rst`, section RTL freeze).

## Targets and results

Figures from the whole sign-off run 013 (configuration of commit da66b72, RTL of f7fc26f,
recorded in `runs/signoff.csv`) and the project's own checks on the same layout, unless
the row names another source.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, setup | 833 ps | +7.3 ps (func), +66.2 ps (shift) | sign-off slack, run 013 |
| hold, every corner | >= 0 | +9.4 ps (FF), +17.4 ps (TT), +31.6 ps (SS) | sign-off slack, run 013 |
| cycles per tile, sustained | at most 10,000 | 7,537 | bench workload, run 013 |
| row latency | at most 26 cycles | 25 on every row | latency check and schedule model |
| column turnaround | at most 55 cycles | 53 worst (columns 48 to 55) | latency check and schedule model |
| static IR drop per rail | at most 3% | 1.13% (7.9 mV) | sign-off ir, run 013 |
| macro clock-pin slew | at most 60 ps at TT | 19.5 to 21.4 ps (29.3 ps at SS) | own macro clock slew check, run 013 layout |
| clock skew at port registers | 30 ps planned | 20.4 ps port skew (FF), 34.7 ps over all registers | sign-off clocks, run 013 |
| clock insertion | about 300 ps | 298 ps at SS | sign-off clocks, run 013 |
| per-stage slack | all >= 0, spread <= 120 ps | worst +17.3 ps, spread 89.7 ps | own check on the routed ECO layout |
| flop fanout | at most 24 loads, scan excluded | 6 outputs over, worst 35: open | own check on the routed ECO layout |
| SLVT share | at most 25% | 0% (LVT 27.4%, RVT 72.6%) | own Vt check, run 013 layout |
| outline | 4:1, long edges north and south, 62% | 400.032 x 100.008 um die, 62.0% at floorplan, 68% routed | flow, fixed at RTL freeze |
| placed cells | about 85,000 | 79,408 synthesized, 87,873 logic cells placed | sign-off size, own Vt check |
| routing layers | M1 to M7 | M2 to M7 used, M8 and M9 empty | sign-off routing, run 013 |
| router violations | 0 | 0 (routing and ECO) | own route check |
| scan | 16 chains | 16 chains shift end to end | own scan shift check |
| coverage | 90% lines and branches | 99.2% lines, 99.0% branches | sign-off coverage, run 013 |
| mutants | | 90% caught (85% of control mutants), 6 survivors | sign-off mutants (`--only`) after the exact TILE_CYCLES check, commit after run 013 |
| power on the workload | | 121.7 mW at TT (62.8 mW macros, 2.1 mW leakage) | sign-off power, run 013 (estimate: macro power is assumed) |

The macro has a typical timing view only, so every figure on a path through a macro is
an estimate. The LANES = 4 build is checked in simulation only (14,937 cycles per tile,
bit-exact), not laid out.

## What is closed and what is open

Closed: the specification, interface and review table (including the review of the
four-stage accumulator and the reset trees), the bit-exact reference and schedule models,
the full-size RTL at LANES = 8, frozen at f7fc26f, the testbench (twelve runs on RTL and
on the synthesized and routed netlists, and four runs at LANES = 4), coverage, the layout
through detailed routing, an ECO stage with power recovery and GDS, equivalence of the
final netlist, the hand-off views (`make views`: GDS, LEF, Liberty of functional mode
and scan shift at SS and FF written one corner a session, netlist, SPEF, SDC with the
port delays resolved on the final layout, pin table, with their own check), the
integration notes, and every sign-off check in run 013. The per-stage slack check, open
before, passes on the final layout.

Open:
- Flop fanout: eight rounds of register copies in the RTL took the count from 206 to
  between 2 and 10, worst 30 to 38 loads, but each synthesis maps loads differently and
  new registers go over (run 012). It needs a duplication step after placement and an
  equivalence check that accepts its copies; the routed-netlist proof gave no answer on a
  hand-copied register. Listed in `signoff/pending`.
- Six mutants survive: a copy of the row column, the scaler's direct factor select, a
  macro clock-gate enable, the TILE_CYCLES capture, a lane's pivot phase copy and the
  slot-sum column copy. Most are copies whose effect the current tiles never expose, or
  power-only. The testbench now requires the exact TILE_CYCLES figure of the
  specification, which caught a seventh (a channel's reset enable) that survived run 013;
  the others have no better test yet.
- The design review's finding C2: at LANES = 4 the accumulator loop keeps four
  register-only stages. Only LANES = 8 is laid out, so the per-stage check has not run
  at four lanes, and the four-lane floorplan (buffer 1 on the south edge) is not in the
  flow.
- The planned clock trunk was built and dropped (run 005), and the macro clock pins come
  15 to 35 ps early rather than about 50.
- The integration notes still quote clock, hold and IR figures of run 007 and 010 in
  places; run 013's are in this table.
- The outline stands in the README and the specification; the locked limits file has no
  outline entry.

## Building and testing

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model self-tests, regenerates the test cases, the FP unit, store and engine
unit benches, the latency check, the four-state reset simulation, the testbench at
LANES = 4, the sign-off checks `lock`, `design`, `bench`, `mutants` and `coverage`, the
layout at full size through detailed routing, the ECO stage with its power recovery and
GDS, a check of router violations and slack, the macro clock slew, the equivalence check
of the final netlist against the RTL, the sign-off constraint and tap checks on the placed
design (`--early`), and the own floorplan, per-stage slack, fanout, Vt and scan shift
checks. A failing own check passes CI only while `signoff/pending` lists it. `make
signoff` rebuilds the layout from a clean checkout and runs the whole sign-off (about
36 GB and 40 minutes) and the own checks, `make views` writes the hand-off views, and
`make picture` redraws the layout picture from the final DEF. `make trial-top` places two
blocks from the views in a trial top, routes it and times its ports at SS and FF, outside
CI (run 015, integration notes, section Placing the block).
`make help` lists the stages. A CI trial of commit e70c376 in a fresh clone with an empty
HOME passed in 35 minutes at 8 threads, with the same layout figures as run 013.

`cfu` is one flat level with no hardened partition inside it, so flat timing across a
hierarchy does not apply: the sign-off run times the whole block at once.

The project needs the sign-off command `signoff` (configured in `signoff/cfu.toml`, with
the specification's locked limits in `signoff/cfu.limits.toml`), OpenROAD-flow-scripts in
`$FLOW_HOME` with its asap7 platform, OpenROAD, Verilator, Python 3.11 with pytest, and the
team's synthesis, layout, simulation and equivalence tools, which are named only in
`tools/` (see `tools/README.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `cfu.sv` is the top |
| tb/ | top-level testbench and the project's macro simulation model |
| tests/ | test cases from the model, unit benches, latency check |
| model/ | bit-exact reference model, schedule model, case and seed-table generators |
| constraints/ | SDC for the functional and scan-shift modes, and for the trial top |
| flow/ | floorplan, macro, pin, power-grid, scan, clock-tree, flop copy, ECO and view scripts, and the trial top in flow/top/ |
| scripts/ | own checks (floorplan rules, per-stage slack, fanout, Vt share, scan shift, views), the flop copy equivalence and the layout picture |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the team's tools |

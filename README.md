# Cartagena-CFU

Cartagena-CFU factors a 64x64 symmetric positive-definite FP32 tile into its lower
Cholesky factor, left-looking by column, with eight dot-product lanes and a banked tile
store of 16 fakeram_256x64 macros in two ping-pong buffers, so that the next tile loads
and the last one unloads while the current one factors. It is hardened as one flat ASAP7
block, `cfu`, at 1.2 GHz (833 ps at SS, 0.63 V, 100 C). Results are bit-exact to the
reference model in `model/`. The specification is `doc/plan.rst`, the port and register
behaviour `doc/interface.rst`.

![Routed layout of cfu](doc/img/cfu_layout.png)

The picture is the routed layout of run 007 (flow of commit 1355167, RTL of 6fb4457):
eight facing macro pairs along the north edge with their channels, the lanes and the
centre logic below, M2 to M4 wiring shown.

**Status: not signed off.** The whole sign-off run of run 010 (commit 6f0437b) gives
SIGNOFF PASS, but the project's own checks for per-stage slack and flop fanout fail on
the same layout and stand in `signoff/pending`.

## Targets and results

Figures from the sign-off runs 009 and 010 (commits e890589 and 6f0437b, layout of run
007, figures recorded in `runs/signoff.csv`) unless the row names another run.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, setup | 833 ps | +35.4 ps (func), +204.8 ps (shift) | sign-off slack, run 009 |
| hold, every corner | >= 0 | +7.1 ps (FF) | sign-off slack, run 009 |
| cycles per tile, sustained | at most 10,000 | 7,527 | bench workload, run 009 |
| row latency | at most 26 cycles | 23 on every row | latency check, commit f9caaba |
| column turnaround | at most 55 cycles | 53 worst (column 16) | latency check, commit f9caaba |
| static IR drop per rail | at most 3% | 1.0% (7.0 mV) | sign-off ir, run 009 |
| macro clock-pin slew | at most 60 ps at TT | 19.8 to 21.0 ps | run 006/007 |
| clock skew at port registers | 30 ps planned | 16.9 ps port skew, 31.2 ps overall | sign-off clocks, run 009 |
| placed cells | about 85,000 | 87,065 (77,373 synthesized) | run 009 |
| utilization at start | 62% | 62.0% at floorplan, 68.2% routed | runs 002, 009 |
| outline | 4:1, long edges north and south | 390.6 x 97.7 um die | run 002 |
| routing layers | M1 to M7 | M2 to M7 used, M8 and M9 empty | run 007 |
| router violations | 0 | 0 | run 007 |
| SLVT share | at most 25% | 0% | runs/checks-placed.rst |
| flop fanout | at most 24 loads, scan excluded | 219 flops over, worst 803: open | runs/checks-placed.rst |
| per-stage slack | all >= 0, spread <= 120 ps | -43.4 ps worst, spread 685 ps (placed): open | runs/checks-placed.rst |
| scan | 16 chains | 16 chains shift end to end | runs/checks-placed.rst |
| power on the workload | | 118.3 mW at TT (62.9 mW macros) | run 009 |

## What is closed and what is open

Closed: the specification and review table, the bit-exact reference model and schedule
model, the full-size RTL at LANES = 8 (LANES = 4 passes the engine's own benches), the
top-level testbench (twelve runs, on RTL and on the synthesized and routed netlists),
mutants and coverage, equivalence, the layout through detailed routing and GDS with no
router violation, and sign-off's timing, electrical, clock, power, IR-drop, DRC and LVS
checks on it.

Open:
- per-stage slack: the subtractor's last stage is negative on the placed design and the
  accumulator's loop register leaves far more slack than the other stages (listed);
- flop fanout above 24 loads, since the flow does not yet copy registers after
  placement (listed);
- the planned clock trunk was built and dropped (run 005), and the macro clock pins come
  15 to 35 ps early rather than about 50;
- mutant 31 (an adder-tree leading-zero count) survives and needs a directed tile;
- the four-lane floorplan (buffer 1 on the south edge) is not in the flow, and the
  testbench can not run at LANES = 4;
- the hand-off views (LEF, Liberty at SS and FF) and RTL freeze are not done yet.

## Building and testing

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model self-tests, regenerates the test cases, the FP unit, store and engine
unit benches, the latency check, the four-state reset simulation, the sign-off checks
`lock`, `design`, `bench` and `mutants`, the layout at full size through detailed routing
and GDS with a check of router violations and slack, the macro clock slew, the
equivalence check of the netlist against the RTL, the sign-off constraint and tap checks
on the placed design (`--early`), and the own floorplan, per-stage slack, fanout, Vt and
scan shift checks. A failing own check passes CI only while `signoff/pending` lists it.
`make signoff` rebuilds the layout and runs the whole sign-off (about 36 GB and half an
hour). `make help` lists the stages;
`make synth floorplan place cts route` builds the layout step by step in `build/flow`.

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
| tests/ | test cases from the model, unit benches, latency check, reset simulation |
| model/ | bit-exact reference model, schedule model, case and seed-table generators |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | floorplan, macro, pin, power-grid, scan, clock-tree and placement scripts |
| scripts/ | own checks: floorplan rules, per-stage slack, fanout, Vt share, scan shift |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | table of runs and a record of each run that decided something |
| tools/ | everything that names the team's tools |

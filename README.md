# Cartagena-CFU

Cartagena-CFU factors a 64x64 symmetric positive-definite FP32 tile into its lower
Cholesky factor, left-looking by column, with eight dot-product lanes and a banked tile
store of 16 fakeram_256x64 macros in two ping-pong buffers, so that the next tile loads
and the last one unloads while the current one factors. It is hardened as one flat ASAP7
block, `cfu`, at 1.2 GHz (833 ps at SS, 0.63 V, 100 C). Results are bit-exact to the
reference model in `model/`. The specification is `doc/plan.rst`, the port and register
behaviour `doc/interface.rst`.

![Placed floorplan of cfu](doc/img/cfu_layout.png)

The picture is the placed design of run 003 (commit 9992ce0): eight facing macro pairs on
the north edge with their channels, the lanes and the centre logic below.

**Status: not signed off.** The design is placed at 833 ps; routing and a whole sign-off
run are open.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS | 833 ps | placement WNS +28.4 ps after repair, trial clock tree +19.9 ps | runs 003, 004 at 9992ce0 |
| cycles per tile, sustained | at most 10,000 | 7,527 (bench workload); 7,522 first read to last write | sign-off bench at 6fb4457 |
| row latency | at most 26 cycles | 23 on every row | latency check at f9caaba |
| column turnaround | at most 55 cycles | 53 worst (column 16) | latency check at f9caaba |
| placed cells | about 85,000 | 87,860 (76,573 synthesized) | runs 001, 002 |
| utilization at start | 62% | 62.0% at synthesis, 66.5% placed | run 003 |
| outline | 4:1 | 390.6 x 97.7 um die | run 002 |
| SLVT share | at most 25% | 0% (placed) | runs/checks-placed.rst |
| flop fanout | at most 24 loads | 219 flops over, worst 803: open | runs/checks-placed.rst |
| per-stage slack | all >= 0, spread <= 120 ps | -43.4 ps worst, spread 685 ps: open | runs/checks-placed.rst |
| scan | 16 chains | 16 chains shift end to end | runs/checks-placed.rst |
| setup and hold, both modes, SS and FF | >= 0 | not yet measured on a routed layout | |
| static IR drop | at most 3% | about 1.2% by hand estimate; not yet measured | doc/plan.rst |

## What is closed and what is open

Closed: the specification and review table, the bit-exact reference model and schedule
model, the full-size RTL at LANES = 8 (LANES = 4 also passes the engine's unit bench), the
top-level testbench (all eleven runs pass in the sign-off bench check), the own latency
check, the synthesized netlist proved equal to the RTL, and placement on the designed
floorplan within the timing target.

Open, each listed in `signoff/pending` where it has a key:
- clock tree with the planned trunk, routing, GDS and the whole sign-off run in both modes;
- per-stage slack (the subtractor's last stage, and the accumulator's loop register that
  leaves far more slack than the other stages);
- flop fanout above 24 loads, since the flow does not yet copy registers after placement;
- coverage and mutants are being brought into CI;
- the four-lane floorplan (buffer 1 on the south edge) is not in the flow.

## Building and testing

The test command, which CI runs (`.ci/run`):

    make ci

It runs the model self-tests, regenerates the test cases, the FP unit, store and engine
unit benches, the latency check, the four-state reset simulation, the sign-off checks
`lock`, `design` and `bench`, synthesis and placement at full size, the equivalence check
of the netlist against the RTL, the sign-off constraint and tap checks on the placed
design (`--early`), and the floorplan and scan rule check. `make help` lists the stages;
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

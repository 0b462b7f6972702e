First whole sign-off run
========================

We ran every sign-off check on the routed layout of run 007 (RTL of commit 6fb4457, which
is unchanged at e890589, the commit the run read) in both modes, at SS, TT and FF, with
``signoff run signoff/cfu.toml``. It took 36 minutes. Twenty-six checks passed, five had
nothing to judge, and three failed::

  SIGNOFF FAIL cfu (not signed off): 26 passed; failed: structure, crossings, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

Failures and fixes
------------------

- ``structure``: 16 unread inputs, ``reg_wdata[31:16]``. No register reads these bits (the
  clear's tile number is bits 15:0 and CONTROL has only bit 0), as the register map says,
  so they are listed under ``[[allow]]`` with that reason.
- ``crossings``: 981 crossings had no entry, since the configuration listed none yet::

    fail unlisted/func: 981 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous)
    to u_cfg_reset_sync.stage_q[2] (cfg_clk), rst_n (asynchronous) to ...

  We listed them by scheme from the run's drafts: the two reset pins into their
  synchronizers, each domain's reset state into the other, the four synchronized
  handshake levels and toggles, and the clear's tile number and the status snapshot as
  data qualified by those synchronizers.
- ``record``: ``runs/signoff.csv`` had no row. A run with ``--record`` writes it.

Figures
-------

=====================================  =================================
figure                                 value
=====================================  =================================
setup slack, func, SS / TT / FF        +35.4 / +166.2 / +222.7 ps
hold slack, FF / TT / SS               +7.1 / +14.4 / +25.0 ps
setup slack, shift, SS                 +204.8 ps
clock latency, skew, port skew         304 ps, 31.2 ps, 16.9 ps
clock-pin slew (TT)                    24.9 ps (limit 60)
power (workload, TT)                   118.3 mW, of it 62.9 mW macros
static IR drop                         7.0 mV, 1.0% (limit 3%)
cells (synthesized / placed)           77,373 / 87,065
die, core, utilization                 38,149 um2, 35,672 um2, 68.2%
mutants caught (all / control)         93.3% / 95%
bench cycles per tile                  7,527 (limit 10,000)
=====================================  =================================

Notes the run printed, which say what it left out: paths through the macros are estimates,
since their timing view is typical only; the macros' power is the 2 mW each that the
limits state; the DRC deck ran on 80 of the die's 400 windows and left 31,031 markers in
14 rules that stock blocks break too; ASAP7 has no LVS deck, so the GDS's metal and vias
were traced to the cells' pins; the equivalence with the RTL rests for 1,286 of 48,303
points (multiplier exponent registers) on 20,000 random cycles; the shift mode's crossings
were not searched.

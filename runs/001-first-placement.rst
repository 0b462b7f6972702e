First synthesis and placement at full size
==========================================

We synthesized the whole RTL at LANES = 8 at the slow corner with LVT cells and placed it
on the designed floorplan at 833 ps, with both corners loaded. The flow files are those of
commit 9992ce0; the RTL was the working tree just before f9caaba.

Synthesis
---------

The first netlist has 76,573 cells, 15,770 of them registers, and 21,920 um2 by Liberty
(10,913 um2 of standard cells and 11,008 um2 of macros). That is close to the 85,000 placed
cells of the estimate, so LANES stays at 8. The synthesis tool's own estimate with wires and
port buffers missed the clock by 104 ps, on a path from the core reset synchronizer through
the reset gating of ``done`` and ``error`` to the ports::

    Note: [FLOW-040] 76573 cells, 15770 of them registers, area 21920.0; the clock of 833 ps
    is missed by 104 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

The netlist was proved equal to the RTL in functional mode (scan enable low, both clocks).

Floorplan and placement
-----------------------

The outline script sized the die at 390.6 x 97.7 um (38,149 um2, 4:1) for 62% of the core,
and the macro row fills 379.5 um of the 386.3 um core with 14 um channels.

============================  =========  =========  ===========
step                          WNS (ps)   TNS (ps)   utilization
============================  =========  =========  ===========
placement, before repair      -0.9       -1.1       66.8%
placement, after repair       +28.4      0          66.5%
trial clock tree (stock)      +19.9      0          (hold +9.5)
============================  =========  =========  ===========

The paths that set the slack are the lane multiplier's first stage behind the macro read
(240 ps of clock-to-output with the 10% derate, then the read mux and partial products), the
first stage of the tree's level-1 adders, and the row tail's subtractor, whose result flops
drift towards their far loads. An early SDC fault gave ``scan_en`` delays on both clocks and
showed false crossings of -1,002 ps; it was fixed before these figures.

What followed
-------------

Placement meets the 5% target (-42 ps) with margin, so routing is the next step. The own
checks on this layout (runs/checks-placed.rst) show the open items: the subtractor's last
stage, the accumulator's loop register and flops with more than 24 loads.

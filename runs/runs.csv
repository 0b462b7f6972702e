run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,2026-12-22,9992ce0,synthesis,-104,,,,,21920,76573,first full synthesis at LANES 8; estimate of the synthesis tool with wires and port buffers
002,2026-12-22,9992ce0,placement,-0.9,-1.1,,,,24019,87860,ideal clocks; both corners; before setup repair
003,2026-12-22,9992ce0,placement repair,28.4,0,,,,,,setup repair after placement
004,2026-12-22,9992ce0,clock tree (trial),19.9,0,9.5,,,,,stock tree builder; latency 317-343 ps; skew 25 ps
005,2026-12-22,6fb4457,cts,1.7,0,6.9,,,24438,93834,trunk with eight taps; latency spread 133 ps and 5888 hold buffers; not kept
006,2026-12-22,6fb4457,cts,22.8,0,7.6,,,24242,91244,stock tree with root rule; macro gates one level up (15 to 34 ps early); 3599 hold buffers
007,2026-12-22,6fb4457,finish,30.6,0,7.5,0,0,24317,92040,routed M2 to M7 with fill and GDS; global route +24.4 ps setup and no overflow
008,2026-12-22,6fb4457,eco,35.3,0,7.1,0,0,24317,92040,sign-off parasitics; nothing to repair; sign-off slack passes at +35.4 and +7.1 ps
009,2026-12-22,e890589,sign-off,35.4,0,7.1,0,0,24317,87065,first whole sign-off run: 26 checks pass; structure, crossings and record fail
010,2026-12-22,6f0437b,sign-off,35.4,0,7.1,0,0,24317,87065,whole sign-off run with --record: SIGNOFF PASS (28 checks); own per-stage slack and fanout checks still fail
011,2026-12-23,22c38ef,eco (trial),30.7,0,,0,0,,,power recovery on the run 007 layout in an own session: 50171 cells to RVT with the worst slack unchanged; mixed-Vt layout passed sign-off drc lvs and slack
012,2026-12-23,f7fc26f,eco,17.0,0,,0,0,25104,,eight rounds of register copies and the four-stage accumulator; per-stage slack passes (spread 89.7 ps); 6 flop outputs still over 24 loads
013,2026-12-23,da66b72,sign-off,7.3,0,9.4,0,0,25104,79408,whole sign-off run of the frozen RTL with --record: SIGNOFF PASS (28 checks); fanout still open
014,2026-12-23,7a1867b,eco,15.0,0,8.9,0,0,,,flop copies after global placement (4 copies) and repairs that keep the logic; 0 flop outputs over 24 loads on the final layout; per-stage slack +15.3 ps spread 107.0 ps
015,2026-12-23,3783a94,trial top (routed),-354.5,,-11.8,0,0,108056,2,two cfu abstracts side by side; east side pins fed from the west edge miss on status and scan (SS) and tin/tout hold; fed over the gap every interface meets (+44.9 ps setup and +17.2 ps hold with the models; +17.0 and +14.2 ps flat)
016,2026-12-23,4d54cf6,sign-off,7.7,0,9.5,0,0,,79408,make signoff from a clean checkout (1 h 05 min): SIGNOFF FAIL on rtl (copies unpaired in the random compare) and electrical (a gate on tout_ready beside its buffer); every own check passes; fixes in run 017
017,2026-12-23,74c072e,sign-off,7.7,0,9.5,0,0,,79408,release 1.0: make signoff from a clean checkout (1 h 00 min): SIGNOFF PASS (28 checks) with every own check and both equivalence steps passing; signoff/pending empty
018,2026-12-23,74c072e,trial top (routed),17.5,,17.9,0,0,,2,two cfu abstracts from the run 017 views fed over the gap; 0 violations; every interface meets at SS and FF flat and with the models
019,2026-12-23,45fae10,sign-off,,,,,,,,make signoff without --record from a clean checkout of the commit with run 017's record: lock fails (the derivative's locked limits are missing); stopped at 27 min with every other finished check passing
020,2026-12-23,86038c5,sign-off,7.7,0,9.5,0,0,,79408,release 1.0: make signoff without --record from a clean checkout (1 h 01 min): SIGNOFF PASS (29 checks incl. record) with every own check and both equivalence steps passing; figures equal run 017's
021,2026-12-23,9fdeee1,eco (routed),-4.0,-5.7,9.4,0,0,,65439,cfu_lanes4 first layout to its final DEF and GDS in 4.5 min; 66.7% placed; bank 0 read data into lane 0 misses by the flow's timer
022,2026-12-23,7ff7b1e,sign-off,-7.8,-13.0,9.3,0,0,,65439,cfu_lanes4 first whole sign-off run: SIGNOFF FAIL on slack alone (4 macro paths); per-stage slack -3.8 ps with 82.1 ps spread; IR 0.94%; listed in signoff/pending
023,2026-12-23,86f4bd6,eco (routed),2.1,0,6.7,0,0,22809,65439,cfu_lanes4 with the centre's units held between lanes 1 and 2 through global placement and the even write data copied into each half of the strip; sign-off slack alone +3.0 ps setup SS / +9.6 ps hold FF; every own check passes
024,2026-12-23,d6a7d35,sign-off,3.0,0,9.6,0,0,,65439,cfu_lanes4 whole sign-off run of run 023's layout with --record (39.5 min): SIGNOFF PASS (28 checks) with every own check passing; IR 1.11%; per-stage slack +2.9 ps with 61.1 ps spread
025,2026-12-23,681fb9b,trial top (routed),13.6,,17.9,0,0,,2,one cfu (release 1.0 views) and one cfu_lanes4 (views of the run 023 layout; signed off by run 024) fed over the gap; names do not collide; 0 violations; every interface meets at SS and FF flat and with the models
026,2026-12-23,e0d6fdd,sign-off,7.7,0,9.5,0,0,,79408,release 1.1: cfu by make signoff from a fresh clone (53 min): SIGNOFF PASS (29 checks) with every own check and the views check; figures equal run 020's
027,2026-12-24,e0d6fdd,sign-off,3.0,0,9.6,0,0,,65439,release 1.1: cfu_lanes4 by make signoff-lanes4 from the same clone (47 min): SIGNOFF PASS (29 checks) with every own check and the views check; figures equal run 024's
028,2026-12-24,b9929d9,trial top (flat timing),13.6,,17.9,,,,2,cause of STA-3192 in flat timing: the block port nets were timed before the top's parasitics joined them; fixed by reading the top's nets without wire first; figures with top wires unchanged
029,2026-12-24,9355d5b,ECO min_pivot (routed),10.4,0,8.8,0,0,,1089,cfu: the ECO on the released layout in its own session with both corners (cfu_lanes4: +2.3 ps setup and +8.6 ps fast hold); 1089 cells added and 94 removed (cfu_lanes4 1062 and 92); three earlier layouts missed setup by 136.6 ps and 130.7 ps (compare in the tracker's load; ripple compare) and 28.5 ps (new cells loading the subtractor's copy)
030,2026-12-24,8bea494,sign-off,8.7,0,8.8,0,0,,79067,cfu_min_pivot whole sign-off run with --record (43 min): SIGNOFF PASS (29 checks) with frozen and goals; every own check; IR 1.51%; per-stage slack +12.3 ps with 54.9 ps spread
031,2026-12-24,8bea494,sign-off,2.9,0,8.0,0,0,,66799,cfu_lanes4_min_pivot whole sign-off run with --record (40 min): SIGNOFF PASS (29 checks) with frozen and goals; every own check; IR 1.11%; per-stage slack +2.8 ps with 61.2 ps spread
032,2026-12-24,cdf16f2,sign-off,8.7,0,8.8,0,0,,79067,release 1.2: cfu_min_pivot by make signoff from a fresh clone (72 min): SIGNOFF PASS (30 checks) with frozen goals and record; every own check and the views check; figures equal run 030's
033,2026-12-24,cdf16f2,sign-off,2.9,0,8.0,0,0,,66799,release 1.2: cfu_lanes4_min_pivot by make signoff-lanes4 from the same clone (68 min): SIGNOFF PASS (30 checks) with frozen goals and record; every own check and the views check; figures equal run 031's
034,2026-12-24,87cdc51,synthesis (roll-in),-21,,,,,22536,78784,revision 2 RTL freeze: the ECO min_pivot rolled into the sources and ID bits 7:4 from eight named tie cells (all kept by synthesis); cfu_lanes4 66231 cells and 17 ps missed (synthesis estimates); equal to release 1.2's patched RTL with the revision taken from a port (proof exit 0); coverage 99.3% / 99.1% and mutants 93.3% / 90.0% (cfu_lanes4 99.3% / 98.9% and 93.3% / 95.0%) with the known survivors
035,2026-12-24,c95528a,eco (routed),14.4,0,9.8,0,0,25258,,cfu with 34 spare clusters (1156 cells and 129.9 um2 with their ties; 0.94% of the standard cells; worst distance 28.60 um); release layout rebuilt beside it +11.4 ps setup and +9.5 ps hold; spare check and every own check pass on the final layout
035,2026-12-24,c95528a,eco (routed),0.5,0,9.4,0,0,22948,,cfu_lanes4 with 30 spare clusters (1020 cells and 114.6 um2; 0.99%; worst distance 28.21 um); release layout rebuilt beside it +2.1 ps setup and +6.7 ps hold; spare check and every own check pass on the final layout
036,2026-12-24,664d9a3,eco (routed),12.8,0,8.5,0,0,25331,90620,cfu on the revision 2 RTL from scratch with the reviewed spare mix (34 clusters of them 2 register-block and 1 strip; 1240 cells and 139.1 um2; 1.00% of the standard cells; worst distance 28.63 um) and the revision pairs fixed 0.3 to 0.7 um apart; 3590 hold buffers; every own check and the spare check pass and equivalence exit 0
036,2026-12-24,664d9a3,eco (routed),-41.9,-4658,9.9,1,0,23110,76749,cfu_lanes4 on the revision 2 RTL from scratch with the reviewed spare mix (30 clusters of them 2 register-block; 1096 cells and 123.0 um2; 1.05%; worst distance 28.23 um); 3462 hold buffers; route check and per-stage slack fail on setup (280 endpoints); main's spare flow on the same netlist gave -21.3 ps with 49 endpoints
037,2026-12-24,be5f1fc,eco (routed),3.8,0,9.9,1,0,23094,76462,cfu_lanes4 from the clock tree on run 036's placement with a BUFx12 driving every tree net that takes a macro gate (two drivers; the BUFx4 with five gates had run at 170 ps slew and clocked banks 1 4 and 5 up to 27 ps after the registers); macro pins now lead by 11 to 31 ps; global route -0.7 ps against -56.6 ps; 2994 hold buffers; every own check passes and equivalence exit 0
038,2026-12-24,4b6ee1a,sign-off,15.2,0,8.8,0,0,,78768,revision 2 cfu by make signoff with --record from an empty build folder (60 min): SIGNOFF PASS (28 checks); every own check with the spare check and the views check; shift +133.1 ps; 3590 hold buffers; IR 1.30%; 122.0 mW; per-stage slack +13.2 ps with 110.4 ps spread; LEF and pin table equal to release 1.2
039,2026-12-24,0c68642,sign-off,5.6,0,9.6,0,0,,66215,revision 2 cfu_lanes4 by make signoff-lanes4 with --record from an empty build folder (49 min): SIGNOFF PASS (28 checks); every own check with the spare check and the views check; shift +99.0 ps; 2994 hold buffers; IR 1.09%; 110.1 mW; per-stage slack +4.3 ps with 103.7 ps spread; LEF and pin table equal to release 1.2
040,2026-12-24,656386d,ci trial,,,,,,,,CI trial of revision 2 in a fresh clone with an empty HOME: .ci/run passed in 2784 s (46.4 min); cfu sequence 29.6 min; second sequence 46.4 min of which the two latency checks 1683 s
041,2026-12-24,dda6ad4,sign-off,15.2,0,8.8,0,0,,78768,release 1.3 cfu: plain make signoff in a fresh clone with an empty HOME (53 min): SIGNOFF PASS (29 checks; record equal to run 038); every own check with the spare check and the views check; LEF and pin table equal to release 1.2
042,2026-12-24,dda6ad4,sign-off,5.6,0,9.6,0,0,,66215,release 1.3 cfu_lanes4: plain make signoff-lanes4 in the same clone after run 041 (62 min): SIGNOFF PASS (29 checks; record equal to run 039); every own check with the spare check and the views check; LEF and pin table equal to release 1.2
043,2026-12-25,ec8a7f9,trial top,9.4,,16.2,,0,,,trial top cfu_mixed from release 1.3's views: layout and picture equal to run 025; every interface met at SS and FF with the models and flat; worst flat setup +9.4 ps (cfu_lanes4 tile out at SS) and hold +16.2 ps (cfu register port at FF)
044,2026-12-25,ec8a7f9,ci trial,,,,,,,,CI trial in a fresh clone with an empty HOME and PATH only: .ci/run passed in 1826 s (30.4 min) against 2784 s in run 040; the latency checks took 65 s and 104 s (696 s and 987 s before); the cfu sequence (1824 s) is now the longer one
045,2026-12-25,3dd2aa6,sign-off,15.2,0,8.8,0,0,,79954,metal-only change halt_on_error on cfu (make signoff with --record): SIGNOFF PASS (29 checks) with frozen base layers (0 cells added removed resized or moved; 27 nets rerouted); figures equal to release 1.3's; one-step own equivalence inconclusive and replaced by two proofs (exit 0); final floorplan check failed on the used spare flop until it took the change's record
046,2026-12-25,35717a3,sign-off,5.6,0,9.6,0,0,,66059,metal-only change halt_on_error on cfu_lanes4 (make signoff-lanes4 with --record): SIGNOFF PASS (29 checks) with frozen base layers (28 nets rerouted); every own check passed in the same call; LEF and pin table equal to release 1.3
047,2026-12-25,1916653,ci trial,,,,,,,,CI trial of the change halt_on_error in a fresh clone with an empty HOME and PATH only: .ci/run passed in 1602 s (26.7 min); cfu sequence 1366 s with its layout checks three at a time (447 s); four-lane sequence 1599 s
048,2026-12-25,6c888a4,sign-off,,,,,,,,first plain make signoff for release 1.4 in a fresh clone: the layouts rebuilt and 17 checks passed (frozen slack drc lvs among them) but SIGNOFF FAIL because make signoff did not make the change's patched copies and synthesis; fixed in 6f4444c
049,2026-12-25,6f4444c,sign-off,15.2,0,8.8,0,0,,79954,release 1.4 cfu: plain make signoff in a fresh clone with an empty HOME (82 min): SIGNOFF PASS (31 checks with the three faults and the record equal to run 045); every own check with the spare check and its fault and the views check; LEF and pin table equal to release 1.3
050,2026-12-25,6f4444c,sign-off,,,,,,,,release 1.4 cfu_lanes4: plain make signoff-lanes4 in a fresh clone of 6f4444c: SIGNOFF PASS (30 checks; record equal to run 046); its own checks were cut when the session landed, so release 1.4 is not named
051,2026-12-25,e5fda2f,simulation,,,,,,,,tile timing at the ports on rtl/ at both lane counts with a probe bench outside the project: update TILE_CYCLES + 8 after the last input beat or + 6 after the previous update; first result beat 4 after the update (7,543 and 14,971 from the last input beat); update edges unchanged with tile out stalled
052,2026-12-25,482f2ed,ci trial,,,,,,,,CI in a fresh clone with an empty HOME and PATH only and the Debian packages patch and rsync removed: before the mend (e5fda2f) exit 2 after 611 s at halt-on-error-src (patch: command not found); after it .ci/run installed both and passed (1548197 in 1030 s; final list 482f2ed in 1132 s); times under an execve trace

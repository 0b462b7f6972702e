run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,2026-12-22,9992ce0,synthesis,-104,,,,,21920,76573,first full synthesis at LANES 8; estimate of the synthesis tool with wires and port buffers
002,2026-12-22,9992ce0,placement,-0.9,-1.1,,,,24019,87860,ideal clocks; both corners; before setup repair
003,2026-12-22,9992ce0,placement repair,28.4,0,,,,,,setup repair after placement
004,2026-12-22,9992ce0,clock tree (trial),19.9,0,9.5,,,,,stock tree builder; latency 317-343 ps; skew 25 ps

name,figure,value
cfu,bench_cycles_per_tile,7527
cfu,cell_area_um2,12935.8
cfu,core_area_um2,35672.4
cfu,die_area_um2,38149.1
cfu,excepted_endpoints,744
cfu,exceptions,22
cfu,hold_slack_ns,0.007077
cfu,max_delays_ns,0.833
cfu,period_ns,0.833
cfu,power_mw,118.321
cfu,setup_slack_ns,0.035379
cfu,synth_cells,77373
cfu,timed_endpoints,65386
cfu,wire_length_um,460739

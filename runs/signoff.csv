name,figure,value
cfu,bench_cycles_per_tile,7537
cfu,cell_area_um2,13813.2
cfu,core_area_um2,36860.6
cfu,die_area_um2,40006.4
cfu,excepted_endpoints,744
cfu,exceptions,22
cfu,hold_slack_ns,0.009469
cfu,max_delays_ns,0.833
cfu,period_ns,0.833
cfu,power_mw,121.717
cfu,setup_slack_ns,0.007673
cfu,synth_cells,79408
cfu,timed_endpoints,73418
cfu,wire_length_um,494625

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
cfu_lanes4,bench_cycles_per_tile,14965
cfu_lanes4,cell_area_um2,11451.1
cfu_lanes4,core_area_um2,33529.8
cfu_lanes4,die_area_um2,36439
cfu_lanes4,excepted_endpoints,744
cfu_lanes4,exceptions,22
cfu_lanes4,hold_slack_ns,0.009565
cfu_lanes4,max_delays_ns,0.833
cfu_lanes4,period_ns,0.833
cfu_lanes4,power_mw,108.385
cfu_lanes4,setup_slack_ns,0.002987
cfu_lanes4,synth_cells,65439
cfu_lanes4,timed_endpoints,65150
cfu_lanes4,wire_length_um,474182

name,figure,value
cfu,bench_cycles_per_tile,7537
cfu,cell_area_um2,13949.1
cfu,core_area_um2,36860.6
cfu,die_area_um2,40006.4
cfu,excepted_endpoints,956
cfu,exceptions,22
cfu,hold_slack_ns,0.008765
cfu,max_delays_ns,0.833
cfu,period_ns,0.833
cfu,power_mw,121.968
cfu,setup_slack_ns,0.015191
cfu,synth_cells,78768
cfu,timed_endpoints,74406
cfu,wire_length_um,490598
cfu_halt_on_error,bench_cycles_per_tile,7537
cfu_halt_on_error,cell_area_um2,13949.1
cfu_halt_on_error,core_area_um2,36860.6
cfu_halt_on_error,die_area_um2,40006.4
cfu_halt_on_error,excepted_endpoints,956
cfu_halt_on_error,exceptions,22
cfu_halt_on_error,hold_slack_ns,0.008765
cfu_halt_on_error,max_delays_ns,0.833
cfu_halt_on_error,period_ns,0.833
cfu_halt_on_error,power_mw,121.968
cfu_halt_on_error,setup_slack_ns,0.015191
cfu_halt_on_error,synth_cells,79954
cfu_halt_on_error,timed_endpoints,74408
cfu_halt_on_error,wire_length_um,490787
cfu_lanes4,bench_cycles_per_tile,14965
cfu_lanes4,cell_area_um2,11735.3
cfu_lanes4,core_area_um2,33529.8
cfu_lanes4,die_area_um2,36439
cfu_lanes4,excepted_endpoints,956
cfu_lanes4,exceptions,22
cfu_lanes4,hold_slack_ns,0.009642
cfu_lanes4,max_delays_ns,0.833
cfu_lanes4,period_ns,0.833
cfu_lanes4,power_mw,110.115
cfu_lanes4,setup_slack_ns,0.005644
cfu_lanes4,synth_cells,66215
cfu_lanes4,timed_endpoints,66122
cfu_lanes4,wire_length_um,486845
cfu_lanes4_halt_on_error,bench_cycles_per_tile,14965
cfu_lanes4_halt_on_error,cell_area_um2,11735.3
cfu_lanes4_halt_on_error,core_area_um2,33529.8
cfu_lanes4_halt_on_error,die_area_um2,36439
cfu_lanes4_halt_on_error,excepted_endpoints,956
cfu_lanes4_halt_on_error,exceptions,22
cfu_lanes4_halt_on_error,hold_slack_ns,0.009649
cfu_lanes4_halt_on_error,max_delays_ns,0.833
cfu_lanes4_halt_on_error,period_ns,0.833
cfu_lanes4_halt_on_error,power_mw,110.115
cfu_lanes4_halt_on_error,setup_slack_ns,0.005644
cfu_lanes4_halt_on_error,synth_cells,66059
cfu_lanes4_halt_on_error,timed_endpoints,66124
cfu_lanes4_halt_on_error,wire_length_um,487025
cfu_lanes4_min_pivot,bench_cycles_per_tile,14965
cfu_lanes4_min_pivot,cell_area_um2,11600.2
cfu_lanes4_min_pivot,core_area_um2,33529.8
cfu_lanes4_min_pivot,die_area_um2,36439
cfu_lanes4_min_pivot,excepted_endpoints,956
cfu_lanes4_min_pivot,exceptions,22
cfu_lanes4_min_pivot,hold_slack_ns,0.008014
cfu_lanes4_min_pivot,max_delays_ns,0.833
cfu_lanes4_min_pivot,period_ns,0.833
cfu_lanes4_min_pivot,power_mw,108.877
cfu_lanes4_min_pivot,setup_slack_ns,0.002913
cfu_lanes4_min_pivot,synth_cells,66799
cfu_lanes4_min_pivot,timed_endpoints,66138
cfu_lanes4_min_pivot,wire_length_um,485405
cfu_min_pivot,bench_cycles_per_tile,7537
cfu_min_pivot,cell_area_um2,13963.3
cfu_min_pivot,core_area_um2,36860.6
cfu_min_pivot,die_area_um2,40006.4
cfu_min_pivot,excepted_endpoints,956
cfu_min_pivot,exceptions,22
cfu_min_pivot,hold_slack_ns,0.008806
cfu_min_pivot,max_delays_ns,0.833
cfu_min_pivot,period_ns,0.833
cfu_min_pivot,power_mw,122.166
cfu_min_pivot,setup_slack_ns,0.008661
cfu_min_pivot,synth_cells,79067
cfu_min_pivot,timed_endpoints,74406
cfu_min_pivot,wire_length_um,507268

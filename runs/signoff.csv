name,figure,value
qot,bench_cycles,5754
qot,bench_updates_per_cycle,1.781
qot,cell_area_um2,6671.74
qot,core_area_um2,18051.2
qot,die_area_um2,19245.6
qot,excepted_endpoints,8566
qot,exceptions,8
qot,hold_slack_ns,0.007609
qot,max_delays_ns,1.1765
qot,period_ns,1.1765
qot,power_mw,41.0065
qot,setup_slack_ns,0.079522
qot,synth_cells,42482
qot,timed_endpoints,36768
qot,wire_length_um,344639

name,figure,value
qot,bench_cycles,5750
qot,bench_updates_per_cycle,1.781
qot,cell_area_um2,6962.14
qot,core_area_um2,18051.2
qot,die_area_um2,19245.6
qot,excepted_endpoints,8234
qot,exceptions,8
qot,hold_slack_ns,0.007229
qot,max_delays_ns,1.1765
qot,period_ns,1.1765
qot,power_mw,32.8398
qot,setup_slack_ns,0.12752
qot,synth_cells,40787
qot,timed_endpoints,37290
qot,wire_length_um,363858

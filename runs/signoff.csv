name,figure,value
qot,bench_cycles,5750
qot,bench_updates_per_cycle,1.781
qot,cell_area_um2,6862.62
qot,core_area_um2,18051.2
qot,die_area_um2,19245.6
qot,excepted_endpoints,8238
qot,exceptions,8
qot,hold_slack_ns,0.008161
qot,max_delays_ns,2.1765
qot,period_ns,1.1765
qot,power_mw,32.0062
qot,setup_slack_ns,0.15172
qot,synth_cells,40760
qot,timed_endpoints,37302
qot,wire_length_um,368896
qot32,bench_cycles,5775
qot32,bench_updates_per_cycle,1.794
qot32,cell_area_um2,7839.32
qot32,core_area_um2,20797.4
qot32,die_area_um2,22081.4
qot32,excepted_endpoints,9360
qot32,exceptions,8
qot32,hold_slack_ns,0.007889
qot32,max_delays_ns,2.1765
qot32,period_ns,1.1765
qot32,power_mw,35.0884
qot32,setup_slack_ns,0.185975
qot32,synth_cells,47574
qot32,timed_endpoints,41882
qot32,wire_length_um,427739
qot32_1000,bench_cycles,5775
qot32_1000,bench_updates_per_cycle,1.794
qot32_1000,cell_area_um2,7839.32
qot32_1000,core_area_um2,20797.4
qot32_1000,die_area_um2,22081.4
qot32_1000,excepted_endpoints,9360
qot32_1000,exceptions,8
qot32_1000,hold_slack_ns,0.007889
qot32_1000,max_delays_ns,1
qot32_1000,period_ns,1
qot32_1000,power_mw,41.0512
qot32_1000,setup_slack_ns,0.056787
qot32_1000,synth_cells,47574
qot32_1000,timed_endpoints,41882
qot32_1000,wire_length_um,427739
qot_1000,bench_cycles,5750
qot_1000,bench_updates_per_cycle,1.781
qot_1000,cell_area_um2,6862.62
qot_1000,core_area_um2,18051.2
qot_1000,die_area_um2,19245.6
qot_1000,excepted_endpoints,8238
qot_1000,exceptions,8
qot_1000,hold_slack_ns,0.008161
qot_1000,max_delays_ns,1
qot_1000,period_ns,1
qot_1000,power_mw,37.4306
qot_1000,setup_slack_ns,0.086718
qot_1000,synth_cells,40760
qot_1000,timed_endpoints,37302
qot_1000,wire_length_um,368896
qot_eco,bench_cycles,5750
qot_eco,bench_updates_per_cycle,1.781
qot_eco,cell_area_um2,6962.14
qot_eco,core_area_um2,18051.2
qot_eco,die_area_um2,19245.6
qot_eco,excepted_endpoints,8238
qot_eco,exceptions,8
qot_eco,hold_slack_ns,0.006662
qot_eco,max_delays_ns,1.1765
qot_eco,period_ns,1.1765
qot_eco,power_mw,32.8405
qot_eco,setup_slack_ns,0.127519
qot_eco,synth_cells,40407
qot_eco,timed_endpoints,37302
qot_eco,wire_length_um,365009

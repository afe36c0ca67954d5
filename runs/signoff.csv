name,figure,value
bank_slice,bench_far_latency_cycles,15
bank_slice,bench_hot_rows_per_cycle,1
bank_slice,bench_mbist_cycles,2594
bank_slice,bench_spread_rows_per_cycle,2
bank_slice,cell_area_um2,3677.18
bank_slice,core_area_um2,17664.4
bank_slice,die_area_um2,17756.1
bank_slice,excepted_endpoints,0
bank_slice,exceptions,9
bank_slice,hold_slack_ns,0.003361
bank_slice,period_ns,1
bank_slice,power_mw,41.5335
bank_slice,setup_slack_ns,0.013932
bank_slice,synth_cells,21484
bank_slice,timed_endpoints,32759
bank_slice,wire_length_um,225885
casper_jpu,bench_far_latency_cycles,15
casper_jpu,bench_hot_rows_per_cycle,1
casper_jpu,bench_mbist_cycles,2594
casper_jpu,bench_spread_rows_per_cycle,2
casper_jpu,cell_area_um2,3803.27
casper_jpu,core_area_um2,156564
casper_jpu,die_area_um2,156726
casper_jpu,excepted_endpoints,3190
casper_jpu,exceptions,7
casper_jpu,hold_slack_ns,0.003771
casper_jpu,max_delays_ns,6
casper_jpu,period_ns,1
casper_jpu,power_mw,340.885
casper_jpu,setup_slack_ns,0.032955
casper_jpu,synth_cells,20521
casper_jpu,timed_endpoints,52054
casper_jpu,wire_length_um,298331
casper_jpu_eco1,bench_far_latency_cycles,15
casper_jpu_eco1,bench_hot_rows_per_cycle,1
casper_jpu_eco1,bench_mbist_cycles,2594
casper_jpu_eco1,bench_spread_rows_per_cycle,2
casper_jpu_eco1,cell_area_um2,3844.38
casper_jpu_eco1,core_area_um2,156564
casper_jpu_eco1,die_area_um2,156726
casper_jpu_eco1,excepted_endpoints,3322
casper_jpu_eco1,exceptions,7
casper_jpu_eco1,hold_slack_ns,0.003907
casper_jpu_eco1,max_delays_ns,6
casper_jpu_eco1,period_ns,1
casper_jpu_eco1,power_mw,340.966
casper_jpu_eco1,setup_slack_ns,0.012723
casper_jpu_eco1,synth_cells,21052
casper_jpu_eco1,timed_endpoints,52334
casper_jpu_eco1,wire_length_um,303594

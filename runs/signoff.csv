name,figure,value
dibba_fce,bench_interval_cycles,40
dibba_fce,bench_latency_cycles,51.95
dibba_fce,bench_latency_min_cycles,51.95
dibba_fce,bench_workload_end_ns,1.40404e+06
dibba_fce,bench_workload_start_ns,1.28389e+06
dibba_fce,cell_area_um2,822566
dibba_fce,core_area_um2,5.57521e+06
dibba_fce,die_area_um2,5.6802e+06
dibba_fce,excepted_endpoints,690
dibba_fce,exceptions,18
dibba_fce,hold_slack_ns,0.044603
dibba_fce,max_delays_ns,18.75
dibba_fce,period_ns,12.5
dibba_fce,power_mw,97.9653
dibba_fce,setup_slack_ns,0.032889
dibba_fce,synth_cells,107052
dibba_fce,timed_endpoints,19510
dibba_fce,wire_length_um,4.29128e+06
dibba_fce_eco,bench_interval_cycles,40
dibba_fce_eco,bench_latency_cycles,51.95
dibba_fce_eco,bench_latency_min_cycles,51.95
dibba_fce_eco,bench_workload_end_ns,1.40404e+06
dibba_fce_eco,bench_workload_start_ns,1.28389e+06
dibba_fce_eco,cell_area_um2,824399
dibba_fce_eco,core_area_um2,5.57521e+06
dibba_fce_eco,die_area_um2,5.6802e+06
dibba_fce_eco,excepted_endpoints,686
dibba_fce_eco,exceptions,18
dibba_fce_eco,hold_slack_ns,0.062202
dibba_fce_eco,max_delays_ns,18.75
dibba_fce_eco,period_ns,12.5
dibba_fce_eco,power_mw,97.9316
dibba_fce_eco,setup_slack_ns,0.031996
dibba_fce_eco,synth_cells,107052
dibba_fce_eco,timed_endpoints,19508
dibba_fce_eco,wire_length_um,4.2566e+06

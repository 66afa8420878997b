name,figure,value
hoorn_dmp,bench_re_per_cycle,2
hoorn_dmp,bench_workload_end_ns,17486.9
hoorn_dmp,bench_workload_start_ns,1496.7
hoorn_dmp,cell_area_um2,12197.4
hoorn_dmp,core_area_um2,35058.2
hoorn_dmp,die_area_um2,36741.8
hoorn_dmp,excepted_endpoints,7025
hoorn_dmp,exceptions,9
hoorn_dmp,hold_slack_ns,0.011559
hoorn_dmp,max_delays_ns,4.8888
hoorn_dmp,period_ns,0.8888
hoorn_dmp,power_mw,73.4837
hoorn_dmp,setup_slack_ns,0.031198
hoorn_dmp,synth_cells,62347
hoorn_dmp,timed_endpoints,66866
hoorn_dmp,wire_length_um,511392
hoorn_dmp_13,bench_long_window_re_per_cycle,2
hoorn_dmp_13,bench_re_per_cycle,2
hoorn_dmp_13,bench_workload_end_ns,17486.9
hoorn_dmp_13,bench_workload_start_ns,1496.7
hoorn_dmp_13,cell_area_um2,16482.1
hoorn_dmp_13,core_area_um2,35058.2
hoorn_dmp_13,die_area_um2,36741.8
hoorn_dmp_13,excepted_endpoints,7213
hoorn_dmp_13,exceptions,9
hoorn_dmp_13,hold_slack_ns,0.012302
hoorn_dmp_13,max_delays_ns,4.8888
hoorn_dmp_13,period_ns,0.8888
hoorn_dmp_13,power_mw,76.8341
hoorn_dmp_13,setup_slack_ns,0.013095
hoorn_dmp_13,synth_cells,79117
hoorn_dmp_13,timed_endpoints,95684
hoorn_dmp_13,wire_length_um,674260
hoorn_dmp_eco,bench_re_per_cycle,2
hoorn_dmp_eco,bench_workload_end_ns,17486.9
hoorn_dmp_eco,bench_workload_start_ns,1496.7
hoorn_dmp_eco,cell_area_um2,12546.9
hoorn_dmp_eco,core_area_um2,35058.2
hoorn_dmp_eco,die_area_um2,36741.8
hoorn_dmp_eco,excepted_endpoints,7089
hoorn_dmp_eco,exceptions,9
hoorn_dmp_eco,hold_slack_ns,0.007317
hoorn_dmp_eco,max_delays_ns,4.8888
hoorn_dmp_eco,period_ns,0.8888
hoorn_dmp_eco,power_mw,73.9375
hoorn_dmp_eco,setup_slack_ns,0.012777
hoorn_dmp_eco,synth_cells,64627
hoorn_dmp_eco,timed_endpoints,67238
hoorn_dmp_eco,wire_length_um,542341
hoorn_dmp_eco12,bench_re_per_cycle,2
hoorn_dmp_eco12,bench_workload_end_ns,17486.9
hoorn_dmp_eco12,bench_workload_start_ns,1496.7
hoorn_dmp_eco12,cell_area_um2,12548.1
hoorn_dmp_eco12,core_area_um2,35058.2
hoorn_dmp_eco12,die_area_um2,36741.8
hoorn_dmp_eco12,excepted_endpoints,7089
hoorn_dmp_eco12,exceptions,9
hoorn_dmp_eco12,hold_slack_ns,0.009266
hoorn_dmp_eco12,max_delays_ns,4.8888
hoorn_dmp_eco12,period_ns,0.8888
hoorn_dmp_eco12,power_mw,73.9356
hoorn_dmp_eco12,setup_slack_ns,0.013795
hoorn_dmp_eco12,synth_cells,64627
hoorn_dmp_eco12,timed_endpoints,67238
hoorn_dmp_eco12,wire_length_um,542334

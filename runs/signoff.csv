name,figure,value
ipe,bench_event_interval_cycles,4096
ipe,bench_record_latency_max_cycles,4096
ipe,bench_record_latency_min_cycles,4096
ipe,cell_area_um2,842141
ipe,core_area_um2,4.91091e+06
ipe,die_area_um2,5.01399e+06
ipe,excepted_endpoints,21349
ipe,exceptions,8
ipe,hold_slack_ns,0.067535
ipe,max_delays_ns,9.433
ipe,period_ns,9.433
ipe,power_mw,53.2309
ipe,setup_slack_ns,0.443537
ipe,synth_cells,31645
ipe,timed_endpoints,48574
ipe,wire_length_um,3.04497e+06
ipe_eco,bench_event_interval_cycles,4096
ipe_eco,bench_record_latency_max_cycles,4096
ipe_eco,bench_record_latency_min_cycles,4096
ipe_eco,cell_area_um2,845447
ipe_eco,core_area_um2,4.91091e+06
ipe_eco,die_area_um2,5.01399e+06
ipe_eco,excepted_endpoints,21406
ipe_eco,exceptions,8
ipe_eco,hold_slack_ns,0.068231
ipe_eco,max_delays_ns,9.433
ipe_eco,period_ns,9.433
ipe_eco,power_mw,53.3572
ipe_eco,setup_slack_ns,0.440406
ipe_eco,synth_cells,32104
ipe_eco,timed_endpoints,48711
ipe_eco,wire_length_um,3.08875e+06
ipe_metal,bench_event_interval_cycles,4096
ipe_metal,bench_record_latency_max_cycles,4096
ipe_metal,bench_record_latency_min_cycles,4096
ipe_metal,cell_area_um2,842141
ipe_metal,core_area_um2,4.91091e+06
ipe_metal,die_area_um2,5.01399e+06
ipe_metal,excepted_endpoints,21349
ipe_metal,exceptions,8
ipe_metal,hold_slack_ns,0.067616
ipe_metal,max_delays_ns,9.433
ipe_metal,period_ns,9.433
ipe_metal,power_mw,53.2335
ipe_metal,setup_slack_ns,0.442819
ipe_metal,synth_cells,31838
ipe_metal,timed_endpoints,48574
ipe_metal,wire_length_um,3.05104e+06

name,figure,value
ipe,bench_event_interval_cycles,4096
ipe,bench_record_latency_max_cycles,4096
ipe,bench_record_latency_min_cycles,4096
ipe,cell_area_um2,841170
ipe,core_area_um2,4.91091e+06
ipe,die_area_um2,5.01399e+06
ipe,excepted_endpoints,472
ipe,exceptions,6
ipe,hold_slack_ns,0.116473
ipe,max_delays_ns,9.433
ipe,period_ns,9.433
ipe,power_mw,53.212
ipe,setup_slack_ns,0.451827
ipe,synth_cells,31645
ipe,timed_endpoints,40678
ipe,wire_length_um,3.0422e+06
ipe_eco,bench_event_interval_cycles,4096
ipe_eco,bench_record_latency_max_cycles,4096
ipe_eco,bench_record_latency_min_cycles,4096
ipe_eco,cell_area_um2,844462
ipe_eco,core_area_um2,4.91091e+06
ipe_eco,die_area_um2,5.01399e+06
ipe_eco,excepted_endpoints,472
ipe_eco,exceptions,6
ipe_eco,hold_slack_ns,0.116473
ipe_eco,max_delays_ns,9.433
ipe_eco,period_ns,9.433
ipe_eco,power_mw,53.3377
ipe_eco,setup_slack_ns,0.448406
ipe_eco,synth_cells,32104
ipe_eco,timed_endpoints,40793
ipe_eco,wire_length_um,3.08587e+06
ipe_metal,bench_event_interval_cycles,4096
ipe_metal,bench_record_latency_max_cycles,4096
ipe_metal,bench_record_latency_min_cycles,4096
ipe_metal,cell_area_um2,841170
ipe_metal,core_area_um2,4.91091e+06
ipe_metal,die_area_um2,5.01399e+06
ipe_metal,excepted_endpoints,472
ipe_metal,exceptions,6
ipe_metal,hold_slack_ns,0.116473
ipe_metal,max_delays_ns,9.433
ipe_metal,period_ns,9.433
ipe_metal,power_mw,53.2146
ipe_metal,setup_slack_ns,0.451381
ipe_metal,synth_cells,31838
ipe_metal,timed_endpoints,40678
ipe_metal,wire_length_um,3.04827e+06

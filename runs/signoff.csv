name,figure,value
jaipur_sfg,bench_alloc30_per_cycle,1
jaipur_sfg,bench_alloc30_retry_responses,0
jaipur_sfg,bench_alloc30_tracker_peak,15
jaipur_sfg,bench_max_latency_cycles,7
jaipur_sfg,bench_spread_per_cycle,1
jaipur_sfg,cell_area_um2,12101.5
jaipur_sfg,core_area_um2,63183.4
jaipur_sfg,die_area_um2,65434.1
jaipur_sfg,excepted_endpoints,3416
jaipur_sfg,exceptions,20
jaipur_sfg,hold_slack_ns,0.003116
jaipur_sfg,max_delays_ns,10.941
jaipur_sfg,period_ns,0.941
jaipur_sfg,power_mw,133.913
jaipur_sfg,setup_slack_ns,-0.000912
jaipur_sfg,synth_cells,67686
jaipur_sfg,timed_endpoints,69234
jaipur_sfg,wire_length_um,759393
jaipur_sfg_eco,bench_alloc30_per_cycle,1
jaipur_sfg_eco,bench_alloc30_retry_responses,0
jaipur_sfg_eco,bench_alloc30_tracker_peak,15
jaipur_sfg_eco,bench_max_latency_cycles,7
jaipur_sfg_eco,bench_spread_per_cycle,1
jaipur_sfg_eco,cell_area_um2,12081.5
jaipur_sfg_eco,core_area_um2,63183.4
jaipur_sfg_eco,die_area_um2,65434.1
jaipur_sfg_eco,excepted_endpoints,3232
jaipur_sfg_eco,exceptions,20
jaipur_sfg_eco,hold_slack_ns,0.003311
jaipur_sfg_eco,max_delays_ns,10.941
jaipur_sfg_eco,period_ns,0.941
jaipur_sfg_eco,power_mw,133.523
jaipur_sfg_eco,setup_slack_ns,0.007903
jaipur_sfg_eco,synth_cells,67031
jaipur_sfg_eco,timed_endpoints,68404
jaipur_sfg_eco,wire_length_um,753797

name,figure,value
bdu,bench_burst_cycles,29346
bdu,bench_test_cycles,128
bdu,cell_area_um2,1.41543e+06
bdu,core_area_um2,8.67084e+06
bdu,die_area_um2,8.72126e+06
bdu,excepted_endpoints,1260
bdu,exceptions,14
bdu,hold_slack_ns,0.036358
bdu,max_delays_ns,11.111
bdu,period_ns,11.111
bdu,power_mw,41.048
bdu,setup_slack_ns,1.18786
bdu,synth_cells,59343
bdu,timed_endpoints,68346
bdu,wire_length_um,7.35592e+06
bdu_narrow,bench_burst_cycles,29346
bdu_narrow,bench_test_cycles,128
bdu_narrow,cell_area_um2,1.42834e+06
bdu_narrow,core_area_um2,8.45275e+06
bdu_narrow,die_area_um2,8.50323e+06
bdu_narrow,excepted_endpoints,1260
bdu_narrow,exceptions,14
bdu_narrow,hold_slack_ns,0.099066
bdu_narrow,max_delays_ns,11.111
bdu_narrow,period_ns,11.111
bdu_narrow,power_mw,40.7826
bdu_narrow,setup_slack_ns,1.22273
bdu_narrow,synth_cells,59343
bdu_narrow,timed_endpoints,68338
bdu_narrow,wire_length_um,7.23609e+06

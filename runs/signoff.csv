name,figure,value
bdu,bench_burst_cycles,29346
bdu,bench_test_cycles,128
bdu,cell_area_um2,1.41733e+06
bdu,core_area_um2,8.67084e+06
bdu,die_area_um2,8.72126e+06
bdu,excepted_endpoints,1260
bdu,exceptions,14
bdu,hold_slack_ns,0.090131
bdu,max_delays_ns,11.111
bdu,period_ns,11.111
bdu,power_mw,41.4405
bdu,setup_slack_ns,0.342322
bdu,synth_cells,57648
bdu,timed_endpoints,68580
bdu,wire_length_um,8.02306e+06
bdu_narrow,bench_burst_cycles,29346
bdu_narrow,bench_test_cycles,128
bdu_narrow,cell_area_um2,1.40914e+06
bdu_narrow,core_area_um2,8.45275e+06
bdu_narrow,die_area_um2,8.50323e+06
bdu_narrow,excepted_endpoints,1260
bdu_narrow,exceptions,14
bdu_narrow,hold_slack_ns,0.097515
bdu_narrow,max_delays_ns,11.111
bdu_narrow,period_ns,11.111
bdu_narrow,power_mw,40.6664
bdu_narrow,setup_slack_ns,1.56506
bdu_narrow,synth_cells,57648
bdu_narrow,timed_endpoints,68456
bdu_narrow,wire_length_um,7.16438e+06

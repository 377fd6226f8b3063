name,figure,value
mhb_core,bench_cycles,32812
mhb_core,bench_lb_words_per_kcycle,1000
mhb_core,cell_area_um2,922615
mhb_core,core_area_um2,3.92548e+06
mhb_core,die_area_um2,4.01078e+06
mhb_core,excepted_endpoints,4826
mhb_core,exceptions,14
mhb_core,hold_slack_ns,0.076996
mhb_core,max_delays_ns,68.535
mhb_core,period_ns,8.333
mhb_core,power_mw,27.2267
mhb_core,setup_slack_ns,1.22995
mhb_core,synth_cells,31301
mhb_core,timed_endpoints,41943
mhb_core,wire_length_um,3.04639e+06
mhb_core_compact,bench_cycles,32812
mhb_core_compact,bench_lb_words_per_kcycle,1000
mhb_core_compact,cell_area_um2,929695
mhb_core_compact,core_area_um2,2.92502e+06
mhb_core_compact,die_area_um2,2.99872e+06
mhb_core_compact,excepted_endpoints,4828
mhb_core_compact,exceptions,14
mhb_core_compact,hold_slack_ns,0.079979
mhb_core_compact,max_delays_ns,68.535
mhb_core_compact,period_ns,8.333
mhb_core_compact,power_mw,27.3861
mhb_core_compact,setup_slack_ns,1.08157
mhb_core_compact,synth_cells,31181
mhb_core_compact,timed_endpoints,41949
mhb_core_compact,wire_length_um,2.97574e+06
mhb_core_eco,bench_cycles,32812
mhb_core_eco,bench_lb_words_per_kcycle,1000
mhb_core_eco,cell_area_um2,935955
mhb_core_eco,core_area_um2,3.92548e+06
mhb_core_eco,die_area_um2,4.01078e+06
mhb_core_eco,excepted_endpoints,4828
mhb_core_eco,exceptions,14
mhb_core_eco,hold_slack_ns,0.052237
mhb_core_eco,max_delays_ns,68.535
mhb_core_eco,period_ns,8.333
mhb_core_eco,power_mw,27.339
mhb_core_eco,setup_slack_ns,1.20501
mhb_core_eco,synth_cells,31181
mhb_core_eco,timed_endpoints,41949
mhb_core_eco,wire_length_um,3.14329e+06
mhb_core_sp,bench_cycles,32828
mhb_core_sp,bench_lb_words_per_kcycle,1000
mhb_core_sp,cell_area_um2,1.17472e+06
mhb_core_sp,core_area_um2,2.53127e+06
mhb_core_sp,die_area_um2,2.59987e+06
mhb_core_sp,excepted_endpoints,7830
mhb_core_sp,exceptions,18
mhb_core_sp,hold_slack_ns,0.109384
mhb_core_sp,max_delays_ns,68.535
mhb_core_sp,period_ns,8.333
mhb_core_sp,power_mw,31.7886
mhb_core_sp,setup_slack_ns,0.727314
mhb_core_sp,synth_cells,37003
mhb_core_sp,timed_endpoints,57095
mhb_core_sp,wire_length_um,3.58955e+06

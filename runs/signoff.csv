name,figure,value
mhb_core,bench_cycles,32812
mhb_core,bench_lb_words_per_kcycle,1000
mhb_core,cell_area_um2,886302
mhb_core,core_area_um2,3.92548e+06
mhb_core,die_area_um2,4.01078e+06
mhb_core,excepted_endpoints,4766
mhb_core,exceptions,14
mhb_core,hold_slack_ns,0.034241
mhb_core,max_delays_ns,68.535
mhb_core,period_ns,8.333
mhb_core,power_mw,35.2841
mhb_core,setup_slack_ns,2.18248
mhb_core,synth_cells,30230
mhb_core,timed_endpoints,40863
mhb_core,wire_length_um,2.87203e+06

name,figure,value
aqm_slice,bench_cycles,14270
aqm_slice,bench_deq_per_kcycle,900
aqm_slice,bench_enq_per_kcycle,900
aqm_slice,bench_traffic_end_ns,15547
aqm_slice,bench_traffic_start_ns,1277
aqm_slice,cell_area_um2,2183.73
aqm_slice,core_area_um2,8387.06
aqm_slice,die_area_um2,8785.32
aqm_slice,excepted_endpoints,16
aqm_slice,exceptions,6
aqm_slice,hold_slack_ns,0.008567
aqm_slice,multicycles,19
aqm_slice,period_ns,1
aqm_slice,power_mw,30.3982
aqm_slice,setup_slack_ns,0.046152
aqm_slice,synth_cells,10729
aqm_slice,timed_endpoints,14124
aqm_slice,wire_length_um,105022
aqm_top,bench_cycles,14270
aqm_top,bench_deq_per_kcycle,900
aqm_top,bench_enq_per_kcycle,900
aqm_top,bench_traffic_end_ns,15547
aqm_top,bench_traffic_start_ns,1277
aqm_top,cell_area_um2,3019.93
aqm_top,core_area_um2,82161.9
aqm_top,die_area_um2,82544.5
aqm_top,excepted_endpoints,712
aqm_top,exceptions,20
aqm_top,hold_slack_ns,0.011617
aqm_top,max_delays_ns,1
aqm_top,multicycles,19
aqm_top,period_ns,1
aqm_top,power_mw,248.969
aqm_top,setup_slack_ns,0.041357
aqm_top,synth_cells,9102
aqm_top,timed_endpoints,19128
aqm_top,wire_length_um,180844

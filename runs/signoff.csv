name,figure,value
aqm_slice,bench_cycles,14250
aqm_slice,bench_deq_per_kcycle,900
aqm_slice,bench_enq_per_kcycle,900
aqm_slice,bench_traffic_end_ns,14191
aqm_slice,bench_traffic_start_ns,1223
aqm_slice,cell_area_um2,2197.12
aqm_slice,core_area_um2,8387.06
aqm_slice,die_area_um2,8785.32
aqm_slice,excepted_endpoints,16
aqm_slice,exceptions,6
aqm_slice,hold_slack_ns,0.008438
aqm_slice,multicycles,19
aqm_slice,period_ns,0.909
aqm_slice,power_mw,31.8166
aqm_slice,setup_slack_ns,0.046483
aqm_slice,synth_cells,10627
aqm_slice,timed_endpoints,13628
aqm_slice,wire_length_um,106021
aqm_slice_eco,bench_cycles,14270
aqm_slice_eco,bench_deq_per_kcycle,900
aqm_slice_eco,bench_enq_per_kcycle,900
aqm_slice_eco,bench_traffic_end_ns,15547
aqm_slice_eco,bench_traffic_start_ns,1277
aqm_slice_eco,cell_area_um2,2208.9
aqm_slice_eco,core_area_um2,8387.06
aqm_slice_eco,die_area_um2,8785.32
aqm_slice_eco,excepted_endpoints,16
aqm_slice_eco,exceptions,6
aqm_slice_eco,hold_slack_ns,0.009201
aqm_slice_eco,multicycles,19
aqm_slice_eco,period_ns,1
aqm_slice_eco,power_mw,30.451
aqm_slice_eco,setup_slack_ns,0.049375
aqm_slice_eco,synth_cells,10786
aqm_slice_eco,timed_endpoints,14124
aqm_slice_eco,wire_length_um,113366
aqm_slice_q768,bench_cycles,14690
aqm_slice_q768,bench_deq_per_kcycle,900
aqm_slice_q768,bench_enq_per_kcycle,900
aqm_slice_q768,bench_traffic_end_ns,14591
aqm_slice_q768,bench_traffic_start_ns,1223
aqm_slice_q768,cell_area_um2,2317.39
aqm_slice_q768,core_area_um2,13701.4
aqm_slice_q768,die_area_um2,14204
aqm_slice_q768,excepted_endpoints,16
aqm_slice_q768,exceptions,6
aqm_slice_q768,hold_slack_ns,0.008871
aqm_slice_q768,multicycles,19
aqm_slice_q768,period_ns,0.909
aqm_slice_q768,power_mw,46.1598
aqm_slice_q768,setup_slack_ns,0.065563
aqm_slice_q768,synth_cells,11399
aqm_slice_q768,timed_endpoints,15632
aqm_slice_q768,wire_length_um,152227
aqm_top,bench_cycles,14250
aqm_top,bench_deq_per_kcycle,900
aqm_top,bench_enq_per_kcycle,900
aqm_top,bench_traffic_end_ns,14191
aqm_top,bench_traffic_start_ns,1223
aqm_top,cell_area_um2,2870.86
aqm_top,core_area_um2,82161.9
aqm_top,die_area_um2,82544.5
aqm_top,excepted_endpoints,712
aqm_top,exceptions,20
aqm_top,hold_slack_ns,0.00964
aqm_top,max_delays_ns,0.909
aqm_top,multicycles,19
aqm_top,period_ns,0.909
aqm_top,power_mw,260.197
aqm_top,setup_slack_ns,0.045072
aqm_top,synth_cells,8358
aqm_top,timed_endpoints,18332
aqm_top,wire_length_um,175332
aqm_top_eco,bench_cycles,14270
aqm_top_eco,bench_deq_per_kcycle,900
aqm_top_eco,bench_enq_per_kcycle,900
aqm_top_eco,bench_traffic_end_ns,15547
aqm_top_eco,bench_traffic_start_ns,1277
aqm_top_eco,cell_area_um2,3068.1
aqm_top_eco,core_area_um2,82161.9
aqm_top_eco,die_area_um2,82544.5
aqm_top_eco,excepted_endpoints,712
aqm_top_eco,exceptions,20
aqm_top_eco,hold_slack_ns,0.003683
aqm_top_eco,max_delays_ns,1
aqm_top_eco,multicycles,19
aqm_top_eco,period_ns,1
aqm_top_eco,power_mw,249.628
aqm_top_eco,setup_slack_ns,0.038144
aqm_top_eco,synth_cells,9102
aqm_top_eco,timed_endpoints,19128
aqm_top_eco,wire_length_um,185672
aqm_top_q768,bench_cycles,14690
aqm_top_q768,bench_deq_per_kcycle,900
aqm_top_q768,bench_enq_per_kcycle,900
aqm_top_q768,bench_traffic_end_ns,14591
aqm_top_q768,bench_traffic_start_ns,1223
aqm_top_q768,cell_area_um2,2779.3
aqm_top_q768,core_area_um2,128479
aqm_top_q768,die_area_um2,128950
aqm_top_q768,excepted_endpoints,712
aqm_top_q768,exceptions,20
aqm_top_q768,hold_slack_ns,0.009763
aqm_top_q768,max_delays_ns,0.909
aqm_top_q768,multicycles,19
aqm_top_q768,period_ns,0.909
aqm_top_q768,power_mw,374.915
aqm_top_q768,setup_slack_ns,0.027257
aqm_top_q768,synth_cells,8380
aqm_top_q768,timed_endpoints,18332
aqm_top_q768,wire_length_um,195991

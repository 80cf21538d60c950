name,figure,value
iqme,bench_busy_cycles,12364
iqme,bench_chirp_cycles,692
iqme,bench_cycles,78781
iqme,bench_lanes,3
iqme,cell_area_um2,6861.54
iqme,chirp_fill_cycles,9.33333
iqme,core_area_um2,40450.8
iqme,die_area_um2,42214.3
iqme,excepted_endpoints,504
iqme,exceptions,7
iqme,hold_slack_ns,0.005377
iqme,max_delays_ns,10.98
iqme,period_ns,0.98
iqme,power_mw,72.9617
iqme,setup_slack_ns,0.00506
iqme,synth_cells,51226
iqme,timed_endpoints,28446
iqme,wire_length_um,321098
iqme_b-1,bench_busy_cycles,12364
iqme_b-1,bench_chirp_cycles,692
iqme_b-1,bench_cycles,78781
iqme_b-1,bench_lanes,3
iqme_b-1,cell_area_um2,6834.55
iqme_b-1,chirp_fill_cycles,9.33333
iqme_b-1,core_area_um2,40450.8
iqme_b-1,die_area_um2,42214.3
iqme_b-1,eco_touched_cells,44
iqme_b-1,excepted_endpoints,504
iqme_b-1,exceptions,7
iqme_b-1,hold_slack_ns,0.005377
iqme_b-1,max_delays_ns,10.943
iqme_b-1,period_ns,0.943
iqme_b-1,power_mw,74.068
iqme_b-1,setup_slack_ns,0.005006
iqme_b-1,synth_cells,50925
iqme_b-1,timed_endpoints,28406
iqme_b-1,wire_length_um,319154
iqme_b-2,bench_busy_cycles,12364
iqme_b-2,bench_chirp_cycles,692
iqme_b-2,bench_cycles,78781
iqme_b-2,bench_lanes,3
iqme_b-2,cell_area_um2,6856.48
iqme_b-2,chirp_fill_cycles,9.33333
iqme_b-2,core_area_um2,40450.8
iqme_b-2,die_area_um2,42214.3
iqme_b-2,eco_touched_cells,276
iqme_b-2,excepted_endpoints,504
iqme_b-2,exceptions,7
iqme_b-2,hold_slack_ns,0.005377
iqme_b-2,max_delays_ns,10.943
iqme_b-2,period_ns,0.943
iqme_b-2,power_mw,74.1171
iqme_b-2,setup_slack_ns,0.005153
iqme_b-2,synth_cells,51223
iqme_b-2,timed_endpoints,28406
iqme_b-2,wire_length_um,320136
iqme_b-3,bench_busy_cycles,12364
iqme_b-3,bench_chirp_cycles,692
iqme_b-3,bench_cycles,78781
iqme_b-3,bench_lanes,3
iqme_b-3,cell_area_um2,6861.54
iqme_b-3,chirp_fill_cycles,9.33333
iqme_b-3,core_area_um2,40450.8
iqme_b-3,die_area_um2,42214.3
iqme_b-3,eco_touched_cells,321
iqme_b-3,excepted_endpoints,504
iqme_b-3,exceptions,7
iqme_b-3,hold_slack_ns,0.005377
iqme_b-3,max_delays_ns,10.943
iqme_b-3,period_ns,0.943
iqme_b-3,power_mw,74.1313
iqme_b-3,setup_slack_ns,0.005186
iqme_b-3,synth_cells,51226
iqme_b-3,timed_endpoints,28446
iqme_b-3,wire_length_um,321098
iqme_c-1,bench_busy_cycles,12364
iqme_c-1,bench_chirp_cycles,692
iqme_c-1,bench_cycles,78781
iqme_c-1,bench_lanes,3
iqme_c-1,cell_area_um2,6856.48
iqme_c-1,chirp_fill_cycles,9.33333
iqme_c-1,core_area_um2,40450.8
iqme_c-1,die_area_um2,42214.3
iqme_c-1,eco_touched_cells,1156
iqme_c-1,excepted_endpoints,504
iqme_c-1,exceptions,7
iqme_c-1,hold_slack_ns,0.005377
iqme_c-1,max_delays_ns,10.909
iqme_c-1,period_ns,0.909
iqme_c-1,power_mw,75.3443
iqme_c-1,setup_slack_ns,0.005047
iqme_c-1,synth_cells,51223
iqme_c-1,timed_endpoints,28406
iqme_c-1,wire_length_um,320136
iqme_c-2,bench_busy_cycles,12364
iqme_c-2,bench_chirp_cycles,692
iqme_c-2,bench_cycles,78781
iqme_c-2,bench_lanes,3
iqme_c-2,cell_area_um2,6861.54
iqme_c-2,chirp_fill_cycles,9.33333
iqme_c-2,core_area_um2,40450.8
iqme_c-2,die_area_um2,42214.3
iqme_c-2,eco_touched_cells,1201
iqme_c-2,excepted_endpoints,504
iqme_c-2,exceptions,7
iqme_c-2,hold_slack_ns,0.005377
iqme_c-2,max_delays_ns,10.909
iqme_c-2,period_ns,0.909
iqme_c-2,power_mw,75.3591
iqme_c-2,setup_slack_ns,0.005047
iqme_c-2,synth_cells,51226
iqme_c-2,timed_endpoints,28446
iqme_c-2,wire_length_um,321098

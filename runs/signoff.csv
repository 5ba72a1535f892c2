name,figure,value
decode_cluster-base,bench_all_values_per_cycle,30.904
decode_cluster-base,bench_cycles,10789
decode_cluster-base,bench_paced_beats_per_cycle,1
decode_cluster-base,bench_row_lanes,32
decode_cluster-base,bench_values_per_cycle,30.909
decode_cluster-base,cell_area_um2,14106.7
decode_cluster-base,core_area_um2,299120
decode_cluster-base,die_area_um2,299259
decode_cluster-base,excepted_endpoints,3475
decode_cluster-base,exceptions,20
decode_cluster-base,hold_slack_ns,0.010712
decode_cluster-base,lane_occupancy,0.965906
decode_cluster-base,max_delays_ns,1
decode_cluster-base,multicycles,19
decode_cluster-base,period_ns,1
decode_cluster-base,power_mw,464.678
decode_cluster-base,setup_slack_ns,0.020455
decode_cluster-base,synth_cells,44670
decode_cluster-base,timed_endpoints,97210
decode_cluster-base,wire_length_um,1.25513e+06
decode_cluster-narrow,bench_all_values_per_cycle,30.904
decode_cluster-narrow,bench_cycles,10789
decode_cluster-narrow,bench_paced_beats_per_cycle,1
decode_cluster-narrow,bench_row_lanes,32
decode_cluster-narrow,bench_values_per_cycle,30.909
decode_cluster-narrow,cell_area_um2,13824.4
decode_cluster-narrow,core_area_um2,281191
decode_cluster-narrow,die_area_um2,281322
decode_cluster-narrow,excepted_endpoints,3475
decode_cluster-narrow,exceptions,20
decode_cluster-narrow,hold_slack_ns,0.000974
decode_cluster-narrow,lane_occupancy,0.965906
decode_cluster-narrow,max_delays_ns,1
decode_cluster-narrow,multicycles,19
decode_cluster-narrow,period_ns,1
decode_cluster-narrow,power_mw,463.723
decode_cluster-narrow,setup_slack_ns,0.030472
decode_cluster-narrow,synth_cells,44670
decode_cluster-narrow,timed_endpoints,97210
decode_cluster-narrow,wire_length_um,1.20662e+06
page_decoder,bench_conflicts_values_per_cycle,1.76
page_decoder,bench_cycles,7071
page_decoder,bench_rate16_values_per_cycle,3.992
page_decoder,bench_row_lanes,4
page_decoder,bench_short_run_values_per_cycle,2.159
page_decoder,bench_values_per_cycle,3.983
page_decoder,cell_area_um2,9018.25
page_decoder,core_area_um2,21942
page_decoder,die_area_um2,25835
page_decoder,excepted_endpoints,0
page_decoder,exceptions,2
page_decoder,hold_slack_ns,0.002463
page_decoder,lane_occupancy,0.99575
page_decoder,period_ns,1
page_decoder,power_mw,54.9569
page_decoder,setup_slack_ns,0.021877
page_decoder,synth_cells,45020
page_decoder,timed_endpoints,54108
page_decoder,wire_length_um,362760

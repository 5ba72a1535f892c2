name,figure,value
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

name,figure,value
xcor,bench_cycles,13021
xcor,bench_lag_products_per_cycle,24
xcor,bench_pair_latency_cycles,6
xcor,bench_pairs_per_cycle,1
xcor,cell_area_um2,487033
xcor,core_area_um2,2.81066e+06
xcor,die_area_um2,2.84892e+06
xcor,excepted_endpoints,4090
xcor,exceptions,20
xcor,hold_slack_ns,0.041853
xcor,max_delays_ns,13.333
xcor,period_ns,13.333
xcor,power_mw,94.2354
xcor,setup_slack_ns,0.959471
xcor,synth_cells,50901
xcor,timed_endpoints,31140
xcor,wire_length_um,2.49997e+06
xcor_cut,bench_cycles,13021
xcor_cut,bench_lag_products_per_cycle,24
xcor_cut,bench_pair_latency_cycles,6
xcor_cut,bench_pairs_per_cycle,1
xcor_cut,cell_area_um2,479409
xcor_cut,core_area_um2,2.71204e+06
xcor_cut,die_area_um2,2.74995e+06
xcor_cut,excepted_endpoints,4086
xcor_cut,exceptions,20
xcor_cut,hold_slack_ns,0.066817
xcor_cut,max_delays_ns,13.333
xcor_cut,period_ns,13.333
xcor_cut,power_mw,93.7878
xcor_cut,setup_slack_ns,0.54839
xcor_cut,synth_cells,50901
xcor_cut,timed_endpoints,31138
xcor_cut,wire_length_um,2.37649e+06

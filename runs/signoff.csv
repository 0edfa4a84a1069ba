name,figure,value
xcor,bench_cycles,13021
xcor,bench_lag_products_per_cycle,24
xcor,bench_pair_latency_cycles,6
xcor,bench_pairs_per_cycle,1
xcor,cell_area_um2,486494
xcor,core_area_um2,2.709e+06
xcor,die_area_um2,2.74628e+06
xcor,excepted_endpoints,4154
xcor,exceptions,20
xcor,hold_slack_ns,0.025564
xcor,max_delays_ns,13.333
xcor,period_ns,13.333
xcor,power_mw,93.5793
xcor,setup_slack_ns,0.380881
xcor,synth_cells,50840
xcor,timed_endpoints,31116
xcor,wire_length_um,2.48686e+06
xcor_cut,bench_cycles,13021
xcor_cut,bench_lag_products_per_cycle,24
xcor_cut,bench_pair_latency_cycles,6
xcor_cut,bench_pairs_per_cycle,1
xcor_cut,cell_area_um2,474618
xcor_cut,core_area_um2,2.62051e+06
xcor_cut,die_area_um2,2.65747e+06
xcor_cut,excepted_endpoints,4106
xcor_cut,exceptions,20
xcor_cut,hold_slack_ns,0.055552
xcor_cut,max_delays_ns,13.333
xcor_cut,period_ns,13.333
xcor_cut,power_mw,93.0237
xcor_cut,setup_slack_ns,0.395355
xcor_cut,synth_cells,50840
xcor_cut,timed_endpoints,31092
xcor_cut,wire_length_um,2.31369e+06

name,figure,value
xcor,bench_cycles,13021
xcor,bench_lag_products_per_cycle,24
xcor,bench_pair_latency_cycles,6
xcor,bench_pairs_per_cycle,1
xcor,cell_area_um2,484141
xcor,core_area_um2,2.709e+06
xcor,die_area_um2,2.74628e+06
xcor,excepted_endpoints,4076
xcor,exceptions,20
xcor,hold_slack_ns,0.060327
xcor,max_delays_ns,13.333
xcor,period_ns,13.333
xcor,power_mw,93.0089
xcor,setup_slack_ns,0.820293
xcor,synth_cells,50840
xcor,timed_endpoints,31077
xcor,wire_length_um,2.46502e+06
xcor_cut,bench_cycles,13021
xcor_cut,bench_lag_products_per_cycle,24
xcor_cut,bench_pair_latency_cycles,6
xcor_cut,bench_pairs_per_cycle,1
xcor_cut,cell_area_um2,476077
xcor_cut,core_area_um2,2.62051e+06
xcor_cut,die_area_um2,2.65747e+06
xcor_cut,excepted_endpoints,4074
xcor_cut,exceptions,20
xcor_cut,hold_slack_ns,0.077318
xcor_cut,max_delays_ns,13.333
xcor_cut,period_ns,13.333
xcor_cut,power_mw,93.0146
xcor_cut,setup_slack_ns,0.363535
xcor_cut,synth_cells,50840
xcor_cut,timed_endpoints,31076
xcor_cut,wire_length_um,2.32015e+06

name,figure,value
mfr,bench_cycles_per_fit,4
mfr,bench_latency_cycles,16
mfr,cell_area_um2,8372.74
mfr,core_area_um2,23593.9
mfr,die_area_um2,24945.1
mfr,excepted_endpoints,23366
mfr,exceptions,11
mfr,hold_slack_ns,0.01203
mfr,max_delays_ns,10.909
mfr,period_ns,0.909
mfr,power_mw,40.0467
mfr,setup_slack_ns,0.028256
mfr,synth_cells,55979
mfr,timed_endpoints,39744
mfr,wire_length_um,294336
mfr_eco1,bench_cycles_per_fit,4
mfr_eco1,bench_latency_cycles,16
mfr_eco1,cell_area_um2,8372.74
mfr_eco1,core_area_um2,23593.9
mfr_eco1,die_area_um2,24945.1
mfr_eco1,eco_nets_rerouted,65
mfr_eco1,excepted_endpoints,23366
mfr_eco1,exceptions,11
mfr_eco1,hold_slack_ns,0.01203
mfr_eco1,max_delays_ns,10.909
mfr_eco1,period_ns,0.909
mfr_eco1,power_mw,40.0472
mfr_eco1,setup_slack_ns,0.028256
mfr_eco1,synth_cells,56034
mfr_eco1,timed_endpoints,39744
mfr_eco1,wire_length_um,294863
mfr_eco2,bench_cycles_per_fit,4
mfr_eco2,bench_latency_cycles,16
mfr_eco2,cell_area_um2,8372.74
mfr_eco2,core_area_um2,23593.9
mfr_eco2,die_area_um2,24945.1
mfr_eco2,eco_nets_rerouted,7
mfr_eco2,excepted_endpoints,23366
mfr_eco2,exceptions,11
mfr_eco2,hold_slack_ns,0.01203
mfr_eco2,max_delays_ns,10.909
mfr_eco2,period_ns,0.909
mfr_eco2,power_mw,40.0472
mfr_eco2,setup_slack_ns,0.028256
mfr_eco2,synth_cells,56037
mfr_eco2,timed_endpoints,39744
mfr_eco2,wire_length_um,294930

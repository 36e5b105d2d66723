name,figure,value
mfr,bench_cycles_per_fit,4
mfr,bench_latency_cycles,16
mfr,cell_area_um2,8408.88
mfr,core_area_um2,23593.9
mfr,die_area_um2,24945.1
mfr,excepted_endpoints,23336
mfr,exceptions,11
mfr,hold_slack_ns,0.005278
mfr,max_delays_ns,10.909
mfr,period_ns,0.909
mfr,power_mw,64.697
mfr,setup_slack_ns,0.027815
mfr,synth_cells,55969
mfr,timed_endpoints,39714
mfr,wire_length_um,284869

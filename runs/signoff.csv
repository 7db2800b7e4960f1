name,figure,value
sd_tile,bench_latency_cycles,89
sd_tile,bench_vector_interval_cycles,64
sd_tile,cell_area_um2,4509.16
sd_tile,core_area_um2,7681.44
sd_tile,die_area_um2,8064.96
sd_tile,excepted_endpoints,0
sd_tile,exceptions,2
sd_tile,hold_slack_ns,0.007853
sd_tile,period_ns,1.176
sd_tile,power_mw,3.61189
sd_tile,setup_slack_ns,0.011729
sd_tile,synth_cells,30357
sd_tile,timed_endpoints,22631
sd_tile,wire_length_um,131290
sd_top,bench_latency_cycles,111
sd_top,bench_vector_interval_cycles,8
sd_top,cell_area_um2,3967.71
sd_top,core_area_um2,84606.3
sd_top,die_area_um2,85967.4
sd_top,excepted_endpoints,68
sd_top,exceptions,5
sd_top,hold_slack_ns,3e-05
sd_top,max_delays_ns,1.176
sd_top,period_ns,1.176
sd_top,power_mw,41.8621
sd_top,setup_slack_ns,0.03519
sd_top,synth_cells,26724
sd_top,timed_endpoints,21211
sd_top,wire_length_um,194038
sd_top_eco,bench_latency_cycles,111
sd_top_eco,bench_vector_interval_cycles,8
sd_top_eco,cell_area_um2,4005.13
sd_top_eco,core_area_um2,84606.3
sd_top_eco,die_area_um2,85967.4
sd_top_eco,excepted_endpoints,68
sd_top_eco,exceptions,5
sd_top_eco,hold_slack_ns,0.005652
sd_top_eco,max_delays_ns,1.176
sd_top_eco,period_ns,1.176
sd_top_eco,power_mw,55.3235
sd_top_eco,setup_slack_ns,0.027531
sd_top_eco,synth_cells,26851
sd_top_eco,timed_endpoints,17540
sd_top_eco,wire_length_um,195344

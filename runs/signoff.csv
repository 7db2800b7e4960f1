name,figure,value
sd_tile,bench_latency_cycles,89
sd_tile,bench_vector_interval_cycles,64
sd_tile,cell_area_um2,4449.09
sd_tile,core_area_um2,7681.44
sd_tile,die_area_um2,8064.96
sd_tile,excepted_endpoints,0
sd_tile,exceptions,2
sd_tile,hold_slack_ns,0.007608
sd_tile,period_ns,1.176
sd_tile,power_mw,3.58046
sd_tile,setup_slack_ns,0.016445
sd_tile,synth_cells,30005
sd_tile,timed_endpoints,17876
sd_tile,wire_length_um,129798
sd_top,bench_latency_cycles,111
sd_top,bench_vector_interval_cycles,8
sd_top,cell_area_um2,3976.23
sd_top,core_area_um2,84606.3
sd_top,die_area_um2,85967.4
sd_top,excepted_endpoints,68
sd_top,exceptions,5
sd_top,hold_slack_ns,0.004287
sd_top,max_delays_ns,1.176
sd_top,period_ns,1.176
sd_top,power_mw,41.6128
sd_top,setup_slack_ns,0.029892
sd_top,synth_cells,26793
sd_top,timed_endpoints,17548
sd_top,wire_length_um,191893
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

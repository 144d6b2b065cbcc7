name,figure,value
brx,bench_codeword_latency_cycles,18.663
brx,bench_line_mbps,103125
brx,bench_mark_latency_cycles,10.488
brx,bench_mark_spread_cycles,0.566
brx,cell_area_um2,23269.7
brx,core_area_um2,53739.8
brx,die_area_um2,56220.9
brx,excepted_endpoints,816
brx,exceptions,12
brx,hold_slack_ns,0.004772
brx,max_delays_ns,4.21817
brx,period_ns,0.888889
brx,power_mw,107.173
brx,setup_slack_ns,0.005077
brx,synth_cells,155651
brx,timed_endpoints,91184
brx,wire_length_um,1.12029e+06
brx_eco1,bench_codeword_latency_cycles,18.663
brx_eco1,bench_line_mbps,103125
brx_eco1,bench_mark_latency_cycles,10.488
brx_eco1,bench_mark_spread_cycles,0.566
brx_eco1,cell_area_um2,23517.7
brx_eco1,core_area_um2,53128.3
brx_eco1,die_area_um2,55595.3
brx_eco1,excepted_endpoints,816
brx_eco1,exceptions,12
brx_eco1,hold_slack_ns,0.003776
brx_eco1,max_delays_ns,4.21817
brx_eco1,period_ns,0.888889
brx_eco1,power_mw,124.341
brx_eco1,setup_slack_ns,0.003348
brx_eco1,synth_cells,154441
brx_eco1,timed_endpoints,88706
brx_eco1,wire_length_um,1.1066e+06

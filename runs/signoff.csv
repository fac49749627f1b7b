name,figure,value
weaver_dmvr,bench_cycles_per_cu_8x8,79
weaver_dmvr,bench_cycles_per_subblock,308
weaver_dmvr,bench_cycles_per_subblock_16x8,196.8
weaver_dmvr,bench_cycles_per_subblock_8x16,168
weaver_dmvr,cell_area_um2,9625.31
weaver_dmvr,core_area_um2,21247.1
weaver_dmvr,die_area_um2,22861.4
weaver_dmvr,excepted_endpoints,812
weaver_dmvr,exceptions,16
weaver_dmvr,hold_slack_ns,0.010408
weaver_dmvr,max_delays_ns,11
weaver_dmvr,period_ns,1
weaver_dmvr,power_mw,98.8549
weaver_dmvr,setup_slack_ns,0.034857
weaver_dmvr,synth_cells,58509
weaver_dmvr,timed_endpoints,44830
weaver_dmvr,wire_length_um,375324

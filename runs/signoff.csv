name,figure,value
weaver_dmvr,bench_cycles_per_cu_8x8,81
weaver_dmvr,bench_cycles_per_subblock,310
weaver_dmvr,bench_cycles_per_subblock_16x8,198.8
weaver_dmvr,bench_cycles_per_subblock_8x16,170
weaver_dmvr,cell_area_um2,11089
weaver_dmvr,core_area_um2,21247.1
weaver_dmvr,die_area_um2,22861.4
weaver_dmvr,excepted_endpoints,812
weaver_dmvr,exceptions,16
weaver_dmvr,hold_slack_ns,0.011092
weaver_dmvr,max_delays_ns,10.833
weaver_dmvr,period_ns,0.833
weaver_dmvr,power_mw,80.0775
weaver_dmvr,setup_slack_ns,0.025958
weaver_dmvr,synth_cells,66246
weaver_dmvr,timed_endpoints,52000
weaver_dmvr,wire_length_um,398367
weaver_dmvr-eco,bench_cycles_per_cu_8x8,81
weaver_dmvr-eco,bench_cycles_per_subblock,310
weaver_dmvr-eco,bench_cycles_per_subblock_16x8,198.8
weaver_dmvr-eco,bench_cycles_per_subblock_8x16,170
weaver_dmvr-eco,cell_area_um2,11093.4
weaver_dmvr-eco,core_area_um2,21247.1
weaver_dmvr-eco,die_area_um2,22861.4
weaver_dmvr-eco,excepted_endpoints,816
weaver_dmvr-eco,exceptions,16
weaver_dmvr-eco,hold_slack_ns,0.009186
weaver_dmvr-eco,max_delays_ns,10.833
weaver_dmvr-eco,period_ns,0.833
weaver_dmvr-eco,power_mw,80.083
weaver_dmvr-eco,setup_slack_ns,0.025936
weaver_dmvr-eco,synth_cells,66450
weaver_dmvr-eco,timed_endpoints,52008
weaver_dmvr-eco,wire_length_um,400605

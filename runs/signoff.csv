name,figure,value
weaver_dmvr,bench_cycles_per_cu_8x8,81
weaver_dmvr,bench_cycles_per_subblock,310
weaver_dmvr,bench_cycles_per_subblock_16x8,198.8
weaver_dmvr,bench_cycles_per_subblock_8x16,170
weaver_dmvr,cell_area_um2,10603.9
weaver_dmvr,core_area_um2,18802.4
weaver_dmvr,die_area_um2,20323.4
weaver_dmvr,excepted_endpoints,816
weaver_dmvr,exceptions,16
weaver_dmvr,hold_slack_ns,0.006136
weaver_dmvr,max_delays_ns,10.833
weaver_dmvr,period_ns,0.833
weaver_dmvr,power_mw,79.6042
weaver_dmvr,setup_slack_ns,0.028499
weaver_dmvr,synth_cells,63502
weaver_dmvr,timed_endpoints,52168
weaver_dmvr,wire_length_um,385218

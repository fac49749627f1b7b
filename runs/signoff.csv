name,figure,value
weaver_dmvr,bench_cycles_per_subblock,308
weaver_dmvr,cell_area_um2,9607.11
weaver_dmvr,core_area_um2,21247.1
weaver_dmvr,die_area_um2,22861.4
weaver_dmvr,excepted_endpoints,816
weaver_dmvr,exceptions,16
weaver_dmvr,hold_slack_ns,0.011302
weaver_dmvr,max_delays_ns,11
weaver_dmvr,period_ns,1
weaver_dmvr,power_mw,98.2993
weaver_dmvr,setup_slack_ns,0.038602
weaver_dmvr,synth_cells,58971
weaver_dmvr,timed_endpoints,44096
weaver_dmvr,wire_length_um,360052

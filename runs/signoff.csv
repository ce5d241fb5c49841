name,figure,value
sakata_gfd,bench_stall_cycles,0
sakata_gfd,bench_tail_cycles,17930
sakata_gfd,cell_area_um2,1.68639e+06
sakata_gfd,core_area_um2,4.46128e+06
sakata_gfd,die_area_um2,4.55524e+06
sakata_gfd,excepted_endpoints,3692
sakata_gfd,exceptions,20
sakata_gfd,hold_slack_ns,-0.026276
sakata_gfd,max_delays_ns,97.142
sakata_gfd,period_ns,7.142
sakata_gfd,power_mw,80.7138
sakata_gfd,setup_slack_ns,-0.991756
sakata_gfd,synth_cells,101136
sakata_gfd,timed_endpoints,58352
sakata_gfd,wire_length_um,6.76552e+06

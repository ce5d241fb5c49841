name,figure,value
sakata_gfd,bench_stall_cycles,0
sakata_gfd,bench_tail_cycles,17930
sakata_gfd,cell_area_um2,1.4798e+06
sakata_gfd,core_area_um2,4.46293e+06
sakata_gfd,die_area_um2,4.55692e+06
sakata_gfd,excepted_endpoints,3756
sakata_gfd,exceptions,20
sakata_gfd,hold_slack_ns,0.087851
sakata_gfd,max_delays_ns,97.142
sakata_gfd,period_ns,7.142
sakata_gfd,power_mw,70.6365
sakata_gfd,setup_slack_ns,0.023183
sakata_gfd,synth_cells,101390
sakata_gfd,timed_endpoints,60288
sakata_gfd,wire_length_um,6.31118e+06
sakata_gfd_eco,bench_stall_cycles,0
sakata_gfd_eco,bench_tail_cycles,17930
sakata_gfd_eco,cell_area_um2,1.48179e+06
sakata_gfd_eco,core_area_um2,4.46293e+06
sakata_gfd_eco,die_area_um2,4.55692e+06
sakata_gfd_eco,excepted_endpoints,3756
sakata_gfd_eco,exceptions,20
sakata_gfd_eco,hold_slack_ns,0.067866
sakata_gfd_eco,max_delays_ns,97.142
sakata_gfd_eco,period_ns,7.142
sakata_gfd_eco,power_mw,70.636
sakata_gfd_eco,setup_slack_ns,0.027009
sakata_gfd_eco,synth_cells,101390
sakata_gfd_eco,timed_endpoints,60288
sakata_gfd_eco,wire_length_um,6.3057e+06

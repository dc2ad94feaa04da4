name,figure,value
guillemot_saq,bench_sb_cycles,4106
guillemot_saq,cell_area_um2,12764.7
guillemot_saq,core_area_um2,43859.6
guillemot_saq,die_area_um2,45694.3
guillemot_saq,excepted_endpoints,3856
guillemot_saq,exceptions,23
guillemot_saq,hold_slack_ns,0.012357
guillemot_saq,max_delays_ns,2.5
guillemot_saq,period_ns,0.909
guillemot_saq,power_mw,50.4122
guillemot_saq,setup_slack_ns,0.019193
guillemot_saq,synth_cells,74773
guillemot_saq,timed_endpoints,87589
guillemot_saq,wire_length_um,968202

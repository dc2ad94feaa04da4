name,figure,value
guillemot_saq,bench_sb_cycles,4106
guillemot_saq,cell_area_um2,11718
guillemot_saq,core_area_um2,43859.6
guillemot_saq,die_area_um2,45694.3
guillemot_saq,excepted_endpoints,4570
guillemot_saq,exceptions,25
guillemot_saq,hold_slack_ns,0.004276
guillemot_saq,logic_power_mw,16.4583
guillemot_saq,max_delays_ns,5.227
guillemot_saq,period_ns,0.909
guillemot_saq,power_mw,33.4908
guillemot_saq,setup_slack_ns,0.097041
guillemot_saq,synth_cells,65046
guillemot_saq,timed_endpoints,87961
guillemot_saq,wire_length_um,904698

name,figure,value
guillemot_saq,bench_sb_cycles,4106
guillemot_saq,cell_area_um2,11607.7
guillemot_saq,core_area_um2,41950.5
guillemot_saq,die_area_um2,43745.4
guillemot_saq,excepted_endpoints,4676
guillemot_saq,exceptions,30
guillemot_saq,hold_slack_ns,0.006051
guillemot_saq,logic_power_mw,15.8497
guillemot_saq,max_delays_ns,5.227
guillemot_saq,period_ns,0.909
guillemot_saq,power_mw,32.8823
guillemot_saq,setup_slack_ns,0.094944
guillemot_saq,synth_cells,65066
guillemot_saq,timed_endpoints,117284
guillemot_saq,wire_length_um,846361

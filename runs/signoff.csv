name,figure,value
guillemot_saq,bench_sb_cycles,4106
guillemot_saq,cell_area_um2,11651.2
guillemot_saq,core_area_um2,41950.5
guillemot_saq,die_area_um2,43745.4
guillemot_saq,excepted_endpoints,4676
guillemot_saq,exceptions,30
guillemot_saq,hold_slack_ns,0.008727
guillemot_saq,logic_power_mw,15.8183
guillemot_saq,max_delays_ns,5.227
guillemot_saq,period_ns,0.909
guillemot_saq,power_mw,32.8508
guillemot_saq,setup_slack_ns,0.098353
guillemot_saq,synth_cells,64612
guillemot_saq,timed_endpoints,117284
guillemot_saq,wire_length_um,836206
guillemot_saq_eco,bench_sb_cycles,4106
guillemot_saq_eco,cell_area_um2,11651.2
guillemot_saq_eco,core_area_um2,41950.5
guillemot_saq_eco,die_area_um2,43745.4
guillemot_saq_eco,excepted_endpoints,4676
guillemot_saq_eco,exceptions,30
guillemot_saq_eco,hold_slack_ns,0.008891
guillemot_saq_eco,logic_power_mw,15.8192
guillemot_saq_eco,max_delays_ns,5.227
guillemot_saq_eco,period_ns,0.909
guillemot_saq_eco,power_mw,32.8517
guillemot_saq_eco,setup_slack_ns,0.098366
guillemot_saq_eco,synth_cells,64884
guillemot_saq_eco,timed_endpoints,117284
guillemot_saq_eco,wire_length_um,838288

name,figure,value
guillemot_saq,bench_sb_cycles,4106
guillemot_saq,cell_area_um2,12768.8
guillemot_saq,core_area_um2,43859.6
guillemot_saq,die_area_um2,45694.3
guillemot_saq,excepted_endpoints,4490
guillemot_saq,exceptions,25
guillemot_saq,hold_slack_ns,0.008187
guillemot_saq,max_delays_ns,5.227
guillemot_saq,period_ns,0.909
guillemot_saq,power_mw,50.0391
guillemot_saq,setup_slack_ns,0.094998
guillemot_saq,synth_cells,75108
guillemot_saq,timed_endpoints,87586
guillemot_saq,wire_length_um,996785
guillemot_saq_eco,bench_sb_cycles,4106
guillemot_saq_eco,cell_area_um2,12854.2
guillemot_saq_eco,core_area_um2,43859.6
guillemot_saq_eco,die_area_um2,45694.3
guillemot_saq_eco,excepted_endpoints,4490
guillemot_saq_eco,exceptions,25
guillemot_saq_eco,hold_slack_ns,0.009634
guillemot_saq_eco,max_delays_ns,5.227
guillemot_saq_eco,period_ns,0.909
guillemot_saq_eco,power_mw,50.0599
guillemot_saq_eco,setup_slack_ns,0.094998
guillemot_saq_eco,synth_cells,75762
guillemot_saq_eco,timed_endpoints,87586
guillemot_saq_eco,wire_length_um,1.00994e+06
